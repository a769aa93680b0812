# Staggered shift simulation of the routed netlist

SHIFT_NETLIST ?= $(BUILD)/flow/results/asap7/zastrugi_dba/base/6_final.v
SHIFT_CHAINS ?= $(BUILD)/flow/scan_chains.json
BUILD_SHIFT ?= $(BUILD)/shift_sim
SHIFT_STAGGER_PS ?= 250
SHIFT_THREADS ?= 4

KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SHIFT_KIT = $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SHIFT_MACROS = $(addprefix $(PROJECT_DIR)/tb/models/,fakeram7_128x64.sv fakeram_256x128.sv)
SHIFT_BENCH = $(addprefix $(PROJECT_DIR)/tb/shift/,zdba_shift_pkg.sv zdba_shift_se_probe.sv zdba_shift_tb.sv)

# Poppy runs the kit models with their specify blocks, because the SDF file carries the
# clock-to-output and delay-cell times. Timing checks stay off.
SHIFT_SIM = poppy sim --top zdba_shift_tb --seed 1 --threads $(SHIFT_THREADS) --timescale 1ns/1ps -notimingchecks

# set up and simulate one netlist, print the verdict last and compare it with the one expected
# $(1) netlist, $(2) run folder, $(3) stagger step in ps (0 only reports it), $(4) pattern of the verdict expected
define shift_run
	@rm -f $(2)/shift.log $(2)/setup.log; mkdir -p $(2); start=$$(date +%s); \
	python3 $(PROJECT_DIR)/tb/shift/generate_probes.py --netlist $(1) --chains $(SHIFT_CHAINS) \
	  --kit $(SHIFT_KIT) --macros $(SHIFT_MACROS) --out $(2) 2>&1 | tee $(2)/setup.log; \
	setup=$${PIPESTATUS[0]}; sim=1; \
	if [ $$setup -eq 0 ]; then \
	  $(SHIFT_SIM) -sdf typ:zdba_shift_tb.dut=$(2)/shift_delays.sdf +incdir+$(2) +stagger_step_ps=$(3) \
	    $(SHIFT_BENCH) $(1) $(2)/shift_lvt_cells.v $(SHIFT_MACROS) $(addprefix -v ,$(SHIFT_KIT)) 2>&1 | tee $(2)/shift.log; \
	  sim=$${PIPESTATUS[0]}; \
	fi; \
	verdict=$$(grep -E '^SHIFT (PASS|FAIL)' $(2)/shift.log 2>/dev/null | tail -1); \
	if [ $$setup -ne 0 ]; then verdict="SHIFT FAIL setup: $$(sed -n 's/.*error: //p' $(2)/setup.log | head -1)"; \
	elif [ -z "$$verdict" ]; then verdict="SHIFT FAIL no verdict from the simulator (exit $$sim)"; \
	elif [ $$sim -ne 0 ] && [ "$$verdict" = "SHIFT PASS" ]; then verdict="SHIFT FAIL simulator exit $$sim"; fi; \
	echo "shift: $(1) took $$(( $$(date +%s) - start )) s"; \
	echo "$$verdict" | tee $(2)/verdict.txt; \
	echo "$$verdict" | grep -Eq '^SHIFT $(4)'
endef

.PHONY: shift-sim shift-sim-bad

shift-sim:
	$(call shift_run,$(SHIFT_NETLIST),$(BUILD_SHIFT)/final,$(SHIFT_STAGGER_PS),PASS$$)

# Each copy of the netlist with one scan fault must fail. The stagger is left out of the verdict there.
shift-sim-bad:
	python3 $(PROJECT_DIR)/tb/shift/make_mutant.py --kind swap --netlist $(SHIFT_NETLIST) --chains $(SHIFT_CHAINS) \
	  --out $(BUILD_SHIFT)/bad_swap/netlist.v
	$(call shift_run,$(BUILD_SHIFT)/bad_swap/netlist.v,$(BUILD_SHIFT)/bad_swap,0,FAIL [0-9])
	python3 $(PROJECT_DIR)/tb/shift/make_mutant.py --kind se-low --netlist $(SHIFT_NETLIST) --chains $(SHIFT_CHAINS) \
	  --out $(BUILD_SHIFT)/bad_se_low/netlist.v
	$(call shift_run,$(BUILD_SHIFT)/bad_se_low/netlist.v,$(BUILD_SHIFT)/bad_se_low,0,FAIL [0-9])
	@echo "shift: both faulty netlists failed, as they must"
