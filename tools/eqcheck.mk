# Equivalence of the layout netlist and the RTL

EQUIV_NETLIST ?= $(BUILD)/flow/results/asap7/zastrugi_dba/base/6_final.v
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= $(or $(THREADS),4)
EQUIV_PART_BUDGET ?= 90
EQUIV_PARTS_TABLE = $(PROJECT_DIR)/tools/equiv_parts.yaml
equiv_parts = python3 $(PROJECT_DIR)/tools/equiv_parts.py $(EQUIV_PARTS_TABLE)
equiv_report = python3 $(PROJECT_DIR)/tools/equiv_report.py

# slow libraries of every threshold flavour, macros last
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,$(ASAP7_USE_VT),\
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACRO_NAMES),$(EQUIV_LIB_DIR)/$(macro).lib)
equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIB_LIST = [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBS)))]

# job file from a template: $(1) template, $(2) job, $(3) candidate, $(4) result folder
define equiv_job
	@mkdir -p $(EQUIV_DIR)/$(4)
	@{ sed -e 's:@CANDIDATE@:$(3):' -e 's:@RESULTS@:$(4):' $(PROJECT_DIR)/tools/$(1); \
	  echo "liberty_files: $(EQUIV_LIB_LIST)"; \
	  echo "threads: $(EQUIV_THREADS)"; } > $(EQUIV_DIR)/$(2)
endef

# job run in the real build folder
# eqcheck refuses paths through symbolic links and inputs in its own folder, so every input lies
# one level below the folder it runs in. The verdict is read afterwards, so no exit stops here.
define equiv_run
	@echo "equiv: $(2)"
	-cd $$(realpath $(EQUIV_DIR)) && eqcheck --config $(1).yaml > $(1)/run.log 2>&1
endef

.PHONY: equiv
equiv:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -f $(EQUIV_SYNTH_NETLIST) || { echo "equiv: no synthesis netlist $(EQUIV_SYNTH_NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/synth $(EQUIV_DIR)/parts $(EQUIV_DIR)/link $(EQUIV_DIR)/link_changed \
	  $(EQUIV_DIR)/layout $(EQUIV_DIR)/changed
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth

	@echo "equiv: synthesis with the parts kept"
	SYNTH_DIR=$(EQUIV_DIR)/synth SYNTH_NETLIST=$(EQUIV_DIR)/in/parts.v SYNTH_THREADS=$(EQUIV_THREADS) \
	  EQUIV_KEEP="$$($(equiv_parts) modules --top $(DESIGN_NAME))" \
	  gatesyn $(PROJECT_DIR)/tools/equiv_synth.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1; }

	@echo "equiv: parts of that netlist against the RTL"
	cd $(PROJECT_DIR) && $(equiv_parts) run --dir $(EQUIV_DIR) --netlist $(EQUIV_DIR)/in/parts.v \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --lanes $(LANES) --threads $(EQUIV_THREADS) \
	  --budget $(EQUIV_PART_BUDGET) $(RTL_SOURCES)

	@echo "equiv: copies of the synthesis and layout netlists"
	@# The link check pairs registers by name, and 990 registers of the two netlists (the clock
	@# gates, which the parts move, and the scan enable retiming) have no partner. A changed gate
	@# in the AHB slave, intake, sizer, registers, grant output or search combine was seen at its
	@# register, but every verdict was INCONCLUSIVE, so the check of this check stays open.
	cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/in/synth.v
	python3 $(PROJECT_DIR)/tools/equiv_netlist.py --mutate --prefix "" --mutate-module zdba_intake \
	  $(EQUIV_DIR)/in/parts.v $(EQUIV_DIR)/in/parts_changed.v
	python3 $(PROJECT_DIR)/tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/final.v
	python3 $(PROJECT_DIR)/tools/equiv_netlist.py --mutate $(EQUIV_NETLIST) $(EQUIV_DIR)/in/changed.v

	$(call equiv_job,equiv_link.yaml,link.yaml,in/parts.v,link)
	$(call equiv_job,equiv_link.yaml,link_changed.yaml,in/parts_changed.v,link_changed)
	$(call equiv_job,equiv_layout.yaml,layout.yaml,in/final.v,layout)
	$(call equiv_job,equiv_layout.yaml,changed.yaml,in/changed.v,changed)
	$(call equiv_run,link,synthesis netlist against the netlist of the parts)
	$(call equiv_run,link_changed,changed netlist of the parts against the synthesis netlist)
	$(call equiv_run,layout,layout netlist against the synthesis netlist)
	$(call equiv_run,changed,changed layout netlist against the synthesis netlist)

	@cd $(EQUIV_DIR) && status=0; rtl=0; \
	  for part in $$($(equiv_parts) names) link; do \
	    report=parts/$$part/proof/report.json; changed=parts/$$part/changed/report.json; \
	    if [ $$part = link ]; then report=link/report.json; changed=link_changed/report.json; fi; \
	    if $(equiv_report) $$report --name $$part; then \
	      $(equiv_report) $$changed --name "$$part changed" --expect different --beyond $$report \
	        $$([ $$part = link ] && echo --pending $(PROJECT_DIR)/signoff/pending --row equiv_link_changed) || status=1; \
	    else rtl=1; fi; \
	  done; \
	  if [ $$rtl -eq 0 ]; then echo "rtl: every part proved"; \
	  else $(equiv_report) --name rtl --pending $(PROJECT_DIR)/signoff/pending --row equiv_rtl_synthesis || status=1; fi; \
	  $(equiv_report) layout/report.json --name layout || status=1; \
	  $(equiv_report) changed/report.json --name changed --expect different --beyond layout/report.json || status=1; \
	  if [ $$status -eq 0 ]; then echo "equiv: passed (see each step's verdict above)"; else echo "equiv: FAILED"; fi; \
	  exit $$status
