# Equivalence of the layout netlist and the RTL

EQUIV_NETLIST ?= $(BUILD)/flow/results/asap7/zastrugi_dba/base/6_final.v
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= $(or $(THREADS),4)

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
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/rtl $(EQUIV_DIR)/layout $(EQUIV_DIR)/changed $(EQUIV_DIR)/synth
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth $(EQUIV_DIR)/rtl $(EQUIV_DIR)/layout $(EQUIV_DIR)/changed

	@echo "equiv: reference of the RTL"
	cd $(PROJECT_DIR) && gatesyn ref --top $(DESIGN_NAME) $(if $(SEARCH_LANES),-G SEARCH_LANES=$(SEARCH_LANES)) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/in/ref.findings $(RTL_SOURCES) > $(EQUIV_DIR)/in/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/in/ref.log; exit 1; }

	@echo "equiv: synthesis with hints"
	SYNTH_DIR=$(EQUIV_DIR)/synth SYNTH_NETLIST=$(EQUIV_DIR)/in/synth.v SYNTH_THREADS=$(EQUIV_THREADS) \
	  EQUIV_STAGES=$(EQUIV_DIR)/synth/stages EQUIV_HINTS=$(EQUIV_DIR)/in/hints \
	  gatesyn $(PROJECT_DIR)/tools/equiv_synth.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@rm -rf $(EQUIV_DIR)/synth/stages

	@echo "equiv: copies of the layout netlist"
	python3 $(PROJECT_DIR)/tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/final.v
	python3 $(PROJECT_DIR)/tools/equiv_netlist.py --mutate $(EQUIV_NETLIST) $(EQUIV_DIR)/in/changed.v

	$(call equiv_job,equiv_rtl.yaml,rtl.yaml,in/synth.v,rtl)
	$(call equiv_job,equiv_layout.yaml,layout.yaml,in/final.v,layout)
	$(call equiv_job,equiv_layout.yaml,changed.yaml,in/changed.v,changed)
	$(call equiv_run,rtl,synthesis netlist against the RTL)
	$(call equiv_run,layout,layout netlist against the synthesis netlist)
	$(call equiv_run,changed,changed layout netlist against the synthesis netlist)

	@cd $(EQUIV_DIR) && status=0; \
	  python3 $(PROJECT_DIR)/tools/equiv_report.py rtl/report.json --name rtl \
	    --pending $(PROJECT_DIR)/signoff/pending --row equiv_rtl_synthesis || status=1; \
	  python3 $(PROJECT_DIR)/tools/equiv_report.py layout/report.json --name layout || status=1; \
	  python3 $(PROJECT_DIR)/tools/equiv_report.py changed/report.json --name changed \
	    --expect different --beyond layout/report.json || status=1; \
	  if [ $$status -eq 0 ]; then echo "equiv: passed (see each step's verdict above)"; else echo "equiv: FAILED"; fi; \
	  exit $$status
