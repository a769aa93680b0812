# Capture simulation of the SRAM scan bypass on the routed netlist

CAPTURE_NETLIST ?= $(SHIFT_NETLIST)
CAPTURE_CHAINS ?= $(SHIFT_CHAINS)
BUILD_CAPTURE ?= $(BUILD)/capture_sim
CAPTURE_PATTERNS ?= 3
CAPTURE_BAD_PATTERNS ?= 2
CAPTURE_THREADS ?= 4

CAPTURE_BENCH = $(addprefix $(PROJECT_DIR)/tb/,shift/zdba_shift_pkg.sv shift/zdba_shift_se_probe.sv \
  capture/zdba_capture_tb.sv)
CAPTURE_SIM = poppy sim --top zdba_capture_tb --seed 1 --threads $(CAPTURE_THREADS) --timescale 1ns/1ps -notimingchecks

# set up and simulate one netlist, print the verdict last and compare it with the one expected
# $(1) netlist, $(2) run folder, $(3) patterns, $(4) pattern of the verdict expected
define capture_run
	@rm -f $(2)/capture.log $(2)/setup.log; mkdir -p $(2); start=$$(date +%s); \
	{ python3 $(PROJECT_DIR)/tb/shift/generate_probes.py --netlist $(1) --chains $(CAPTURE_CHAINS) \
	    --kit $(SHIFT_KIT) --macros $(SHIFT_MACROS) --out $(2) && \
	  python3 $(PROJECT_DIR)/tb/capture/generate_capture.py --netlist $(1) --chains $(CAPTURE_CHAINS) \
	    --patterns $(3) --out $(2); } 2>&1 | tee $(2)/setup.log; \
	setup=$${PIPESTATUS[0]}; sim=1; \
	if [ $$setup -eq 0 ]; then \
	  $(CAPTURE_SIM) -sdf typ:zdba_capture_tb.dut=$(2)/shift_delays.sdf +incdir+$(2) +capture_dir=$(2) \
	    $(CAPTURE_BENCH) $(1) $(2)/shift_lvt_cells.v $(SHIFT_MACROS) $(addprefix -v ,$(SHIFT_KIT)) 2>&1 | tee $(2)/capture.log; \
	  sim=$${PIPESTATUS[0]}; \
	fi; \
	verdict=$$(grep -E '^CAPTURE (PASS|FAIL)' $(2)/capture.log 2>/dev/null | tail -1); \
	if [ $$setup -ne 0 ]; then verdict="CAPTURE FAIL setup: $$(sed -n 's/.*error: //p' $(2)/setup.log | head -1)"; \
	elif [ -z "$$verdict" ]; then verdict="CAPTURE FAIL no verdict from the simulator (exit $$sim)"; \
	elif [ $$sim -ne 0 ] && [ "$$verdict" = "CAPTURE PASS" ]; then verdict="CAPTURE FAIL simulator exit $$sim"; fi; \
	echo "capture: $(1) took $$(( $$(date +%s) - start )) s"; \
	echo "$$verdict" | tee $(2)/verdict.txt; \
	echo "$$verdict" | grep -Eq '^CAPTURE $(4)'
endef

.PHONY: capture-sim capture-sim-bad

capture-sim:
	$(call capture_run,$(CAPTURE_NETLIST),$(BUILD_CAPTURE)/final,$(CAPTURE_PATTERNS),PASS$$)

# A copy of the netlist with one bypass bit stuck at 0 in each SRAM family must fail.
# Both banks are read alone in the first two patterns, which load each data bit at 0 and at 1.
capture-sim-bad:
	python3 $(PROJECT_DIR)/tb/capture/break_bypass.py --netlist $(CAPTURE_NETLIST) \
	  --macro 'u_timeline.g_map[1].g_bank[5].u_sram.u_macro' --bit 17 --out $(BUILD_CAPTURE)/bad_map/netlist.v
	$(call capture_run,$(BUILD_CAPTURE)/bad_map/netlist.v,$(BUILD_CAPTURE)/bad_map,$(CAPTURE_BAD_PATTERNS),FAIL [0-9])
	python3 $(PROJECT_DIR)/tb/capture/break_bypass.py --netlist $(CAPTURE_NETLIST) \
	  --macro 'u_intake.u_store.g_bank[5].u_sram.u_ram' --bit 40 --out $(BUILD_CAPTURE)/bad_llid/netlist.v
	$(call capture_run,$(BUILD_CAPTURE)/bad_llid/netlist.v,$(BUILD_CAPTURE)/bad_llid,$(CAPTURE_BAD_PATTERNS),FAIL [0-9])
	@echo "capture: both faulty netlists failed, as they must"
