# Build of zastrugi_dba

SHELL := /bin/bash

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# tools, and the project's own simulations and equivalence proof, which name them
include $(PROJECT_DIR)/tools/tools.mk
.DEFAULT_GOAL := synth

export DESIGN_NAME = zastrugi_dba
# The RTL default sets the lane count unless SEARCH_LANES is given.
export SEARCH_LANES ?=
LANES = $(or $(SEARCH_LANES),$(shell sed -n 's/.*parameter int SEARCH_LANES *= *\([0-9]*\).*/\1/p' $(PROJECT_DIR)/rtl/$(DESIGN_NAME).sv))
# The layout's results depend on the thread count, so it is fixed.
override THREADS := 4

# inputs
export RTL_FILES ?= $(PROJECT_DIR)/rtl/files.f
export FLOW_SDC ?= $(PROJECT_DIR)/constraints/zastrugi_dba_flow.sdc
RTL_SOURCES = $(foreach file,$(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILES) 2>/dev/null),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
CONSTRAINTS = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc $(dir $(FLOW_SDC))*.tcl)

# synthesis settings
export ASAP7_USE_VT = RVT LVT
export MACRO_NAMES = fakeram7_128x64 fakeram_256x128
export SYNTH_DONT_USE = DFFHQx4* FAx1* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
export SYNTH_UNITS = zdba_ahb_slave* zdba_cfg_cdc* zdba_regs* zdba_intake* zdba_sizer* zdba_timeline* zdba_grant_out* zdba_clock_reset*
export SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_R
export SYNTH_KEEP_NETS = se
export SYNTH_THREADS = $(THREADS)
export SYNTH_SDC = $(FLOW_SDC)
export SDC_HELPER_DIR = /opt/signoff
export SYNTH_DIR = $(BUILD)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v

# layout
FLOW_WORK = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/base
FLOORPLAN_FILES = $(addprefix $(PROJECT_DIR)/flow/,config.mk layer_rc.tcl floorplan.tcl scan_swap.tcl macros.tcl pins.tcl pdn.tcl)
PLACE_FILES = $(addprefix $(PROJECT_DIR)/flow/,scan_stitch.tcl report_timing.tcl parasitics.tcl)
CTS_FILES = $(addprefix $(PROJECT_DIR)/flow/,cts.mk cts_pre.tcl cts_post.tcl clock_report.tcl clock_balance.tcl shift_repair.tcl port_paths.tcl) \
  $(PROJECT_DIR)/constraints/zastrugi_dba_shift.sdc
GRT_FILES = $(addprefix $(PROJECT_DIR)/flow/,route.mk grt_pre.tcl grt_post.tcl)
# The flow copies its SDC into its results folder, so it is given one line that sources the
# project's constraints where they stand.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
  RTL_FILES=$(RTL_FILES) FLOW_SDC=$(FLOW_WORK)/$(DESIGN_NAME).sdc SYNTH_NETLIST=$(SYNTH_NETLIST)

# timing report of a saved step: database, constraints, log name, parasitics
report = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(3) \
  TIMING_DB=$(1) TIMING_SDC=$(2) TIMING_PARASITICS=$(or $(4),placement)
write_def = $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
  ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(FLOW_RESULTS)/$(1).def

# stages run again only when the content of their inputs changes
# $(1) stage, $(2) input files, $(3) output that must exist, $(4) command
STAMPS = $(BUILD)/stamps
SETTINGS = $(LANES) $(ASAP7_USE_VT) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_EFFORT) $(SYNTH_SETUP_MARGIN) $(THREADS)
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(2); echo '$(SETTINGS)'; } | sha256sum | cut -c1-64 ); \
	if [ -e $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running"; \
	  ( $(4) ) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts grt route final check-floorplan picture picture-route picture-congestion early

synth:
	@mkdir -p $(SYNTH_DIR)
	$(call stage,synth,$(RTL_FILES) $(RTL_SOURCES) $(CONSTRAINTS) $(PROJECT_DIR)/tools/synth.tcl,$(SYNTH_NETLIST),\
	  $(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0)
	@python3 $(PROJECT_DIR)/scripts/cell_counts.py $(SYNTH_NETLIST) $(PLATFORM_DIR)/lef | tee $(SYNTH_DIR)/cell_counts.txt

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth $(CONSTRAINTS) $(FLOORPLAN_FILES) $(PROJECT_DIR)/tools/tools.mk,\
	  $(FLOW_RESULTS)/2_floorplan.odb,\
	  mkdir -p $(FLOW_WORK) && echo "source $(abspath $(FLOW_SDC))" > $(FLOW_WORK)/$(DESIGN_NAME).sdc && \
	  $(ORFS) do-yosys do-1_synth && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/floorplan.tcl RUN_LOG_NAME_STEM=2_0_outline && \
	  $(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan $(PLACE_FILES),$(FLOW_RESULTS)/3_place.def,\
	  $(ORFS) do-place && \
	  $(call report,3_5_place_dp.odb,3_place.sdc,3_7_timing) && \
	  $(ORFS) do-3_6_place_repair_timing && \
	  cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb && \
	  $(call report,3_place.odb,3_place.sdc,3_9_timing) && \
	  $(call write_def,3_place))

# clock tree, its repair in the layout constraints, then hold repair in shift
cts: place
	$(call stage,cts,$(STAMPS)/place $(CTS_FILES),$(FLOW_RESULTS)/4_cts.odb,\
	  $(ORFS) do-cts && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair && \
	  cp $(FLOW_RESULTS)/4_2_shift_repair.odb $(FLOW_RESULTS)/4_cts.odb && \
	  $(call report,4_cts.odb,4_cts.sdc,4_3_timing) && \
	  $(call write_def,4_cts))

# global route, judged before detailed routing
grt: cts
	$(call stage,grt,$(STAMPS)/cts $(GRT_FILES),$(FLOW_RESULTS)/5_1_grt.odb,\
	  $(ORFS) do-5_1_grt)

route: grt
	$(call stage,route,$(STAMPS)/grt,$(FLOW_RESULTS)/5_route.def,\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(call report,5_route.odb,5_route.sdc,5_4_timing,extraction) && \
	  $(call write_def,5_route))

# the flow as CI runs it, through detailed routing and the routed ECO
# The check fails on an unrouted net, a router violation or negative slack, and lists
# what sign-off still has pending.
.PHONY: ci-flow
ci-flow: eco
	python3 $(PROJECT_DIR)/scripts/check_route.py --summary $(FLOW_REPORTS)/5_5_eco_summary.txt \
	  --drc $(FLOW_REPORTS)/5_5_eco_drc.rpt --pending $(PROJECT_DIR)/signoff/pending

# routed ECO: hold rounds in the shift constraints, one corner each, then a round in the
# layout constraints at both corners for the root balance, port buffers, hold, slew, load
# and setup, each routed again where it changed the layout
# A second layout round took setup at SS from +17.0 to -27.3 ps: its slew repair buffered
# nets between 80 and 100% of the limit on the intake's paths, and the last step of its setup
# repair gave back what the earlier steps had gained.
# The rounds stand in this file, so it counts among the ECO's inputs.
ECO_FILES = $(addprefix $(PROJECT_DIR)/flow/,eco.mk eco.tcl port_paths.tcl parasitics.tcl clock_balance.tcl clock_report.tcl split_nets.tcl)
eco_round = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(3) \
  ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(if $(4),CORNERS=$(4))
.PHONY: eco
eco: route
	$(call stage,eco,$(STAMPS)/route $(ECO_FILES) $(PROJECT_DIR)/Makefile,$(FLOW_RESULTS)/5_5_eco.odb,\
	  $(call eco_round,shift,5_route,5_4_eco_shift_fast,fast) && \
	  $(call eco_round,shift,5_4_eco_shift_fast,5_4_eco_shift,slow) && \
	  $(call eco_round,layout,5_4_eco_shift,5_5_eco) && \
	  $(call report,5_5_eco.odb,5_route.sdc,5_6_timing,extraction))

# final database and GDS from the ECO's database
final: eco
	$(call stage,final,$(STAMPS)/eco,$(FLOW_RESULTS)/6_final.gds,\
	  cp $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/6_1_fill.odb && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc && \
	  $(ORFS) do-6_final.sdc do-6_report elapsed && $(ORFS) do-gds)

# clock arrivals of the final layout at every corner, in func and in shift (stagger on)
.PHONY: clock-corners
clock-corners: final
	for corner in WC TC BC; do for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/clock_corners.tcl RUN_LOG_NAME_STEM=7_clock_$${mode}_$${corner} \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode PROJECT_DIR=$(PROJECT_DIR) || exit 1; \
	done; done
	awk 'NR == 1 || FNR > 1' $(foreach corner,WC TC BC,$(foreach mode,func shift,$(FLOW_REPORTS)/clock_$(mode)_$(corner).rpt)) \
	  | tee $(FLOW_REPORTS)/clock_corners.rpt

# hold cells of the final layout by the class of path that asked for them
.PHONY: hold-classes
hold-classes: final
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/hold_classes.tcl RUN_LOG_NAME_STEM=7_hold_classes \
	  HOLD_DB=6_final.odb HOLD_SDC=6_final.sdc

# checks, picture and early sign-off of the placed layout
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PICTURE = $(PROJECT_DIR)/runs/$(DESIGN_NAME)_place.png
SIGNOFF_FILES = $(wildcard $(PROJECT_DIR)/signoff/*.toml) $(PROJECT_DIR)/design.json

check-floorplan: place
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(PLACED_DEF) \
	  --chains $(FLOW_WORK)/scan_chains.json --lef-dir $(PLATFORM_DIR)/lef \
	  --settings $(PROJECT_DIR)/flow/config.mk $(FLOW_WORK)/outline.mk \
	  --limits $(PROJECT_DIR)/signoff/$(DESIGN_NAME).limits.toml

picture: place
	$(call stage,picture,$(STAMPS)/place $(PROJECT_DIR)/scripts/layout_picture.tcl,$(PICTURE),\
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=1200 \
	    openroad -exit -threads $(THREADS) $(PROJECT_DIR)/scripts/layout_picture.tcl)

ROUTED_PICTURE = $(PROJECT_DIR)/runs/$(DESIGN_NAME)_route.png
picture-route: final
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(ROUTED_PICTURE) \
	  PICTURE_WIDTH=1200 openroad -exit -threads $(THREADS) $(PROJECT_DIR)/scripts/layout_picture.tcl

CONGESTION_PICTURE = $(PROJECT_DIR)/runs/$(DESIGN_NAME)_congestion.png
picture-congestion: grt
	python3 $(PROJECT_DIR)/scripts/congestion_map.py --congestion $(FLOW_REPORTS)/congestion.rpt \
	  --def $(PLACED_DEF) --lef-dir $(PLATFORM_DIR)/lef -o $(CONGESTION_PICTURE)

early: place
	$(call stage,early,$(STAMPS)/place $(CONSTRAINTS) $(SIGNOFF_FILES),$(BUILD)/signoff/$(DESIGN_NAME)-func.early,\
	  cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --early $(PLACED_DEF))

# feed points of the IR analysis, which sign-off reads from a committed file
.PHONY: bumps
bumps: place
	python3 $(PROJECT_DIR)/signoff/power_sources.py --bumps $(FLOW_RESULTS) --def $(PLACED_DEF) -o $(BUILD)/bumps.toml
	@cmp -s $(BUILD)/bumps.toml $(PROJECT_DIR)/signoff/$(DESIGN_NAME).bumps.toml || \
	  { echo "signoff/$(DESIGN_NAME).bumps.toml does not match this layout's bumps: copy $(BUILD)/bumps.toml over it"; exit 1; }

# stagger offsets of the port registers and chain ends, which sign-off reads from a committed file
.PHONY: scan-offsets
scan-offsets: final
	python3 $(PROJECT_DIR)/signoff/scan_offsets.py $(FLOW_WORK)/scan_chains.json --netlist $(FLOW_RESULTS)/6_final.v \
	  --lef-dir $(PLATFORM_DIR)/lef -o $(BUILD)/scan_offsets.toml
	@cmp -s $(BUILD)/scan_offsets.toml $(PROJECT_DIR)/signoff/$(DESIGN_NAME).scan.toml || \
	  { echo "signoff/$(DESIGN_NAME).scan.toml does not match this layout's chains: copy $(BUILD)/scan_offsets.toml over it"; exit 1; }

# the project's own checks of the routed layout, each shown to fail on its bad inputs
.PHONY: check-layout
check-layout: final
	python3 $(PROJECT_DIR)/scripts/check_layout.py --self-test
	python3 $(PROJECT_DIR)/scripts/check_layout.py --def $(FLOW_RESULTS)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
	  --outline $(FLOW_WORK)/outline.mk --clock-report $(FLOW_REPORTS)/5_5_eco_clock.rpt \
	  --chains $(FLOW_WORK)/scan_chains.json --summary $(FLOW_REPORTS)/5_5_eco_summary.txt \
	  --pending $(PROJECT_DIR)/signoff/pending

# continuous integration: testbench, mutants and coverage, reset check, the flow through
# detailed routing and its checks, the stagger offsets, and equivalence of the last netlist with the RTL
.PHONY: ci function
function:
	cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage \
	  -j $(THREADS) --out $(BUILD)/signoff/function

CI_LAYOUT_STEPS = xcheck check-floorplan bumps early ci-flow check-layout scan-offsets equiv

# run the partial sign-off beside the layout steps
# The two share no file, and each takes about 20 minutes at four threads. The layout steps
# stay in order, since equiv reads the final netlist without depending on it.
ci:
	( $(MAKE) --no-print-directory -j 1 function 2>&1 | sed -u 's/^/function: /'; exit $${PIPESTATUS[0]} ) & \
	function_pid=$$!; \
	$(MAKE) --no-print-directory -j 1 $(CI_LAYOUT_STEPS); layout_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	echo "ci: layout steps exit $$layout_status, partial sign-off exit $$function_status"; \
	test $$layout_status -eq 0 && test $$function_status -eq 0
	@echo "ci: all steps passed"

# the whole level from a clean checkout: layout to GDS with the ECO, the project's own checks,
# the hand-off views, and sign-off in both power variants
.PHONY: signoff
# SIGNOFF_FLAGS passes options to both runs: --record writes their figures to runs/signoff.csv, and
# --release, in a run of its own after that, compares them with the record and fails on open items
SIGNOFF_FLAGS ?=
# The two variants and the shift and capture simulations run side by side on about 12 cores,
# and the target fails if any of them does. CI's partial sign-off run is left
# out, since both whole runs hold its checks.
signoff: $(CI_LAYOUT_STEPS) clock-corners hold-classes handoff
	cd $(PROJECT_DIR) && status=0; \
	( $(MAKE) --no-print-directory -j 1 shift-sim capture-sim 2>&1 | sed -u 's/^/simulations: /'; \
	  exit $${PIPESTATUS[0]} ) & simulations_pid=$$!; \
	for variant in func shift; do \
	  ( signoff run signoff/$(DESIGN_NAME).toml -D variant=$$variant -j $(THREADS) $(SIGNOFF_FLAGS) \
	      --out $(BUILD)/signoff/$(DESIGN_NAME)-$$variant 2>&1 | sed -u "s/^/$$variant: /"; \
	    exit $${PIPESTATUS[0]} ) & eval "$${variant}_pid=$$!"; \
	done; \
	wait $$simulations_pid || { echo "signoff: shift or capture simulation failed"; status=1; }; \
	wait $$func_pid || { echo "signoff: func variant failed"; status=1; }; \
	wait $$shift_pid || { echo "signoff: shift variant failed"; status=1; }; \
	exit $$status

# one step of the layout flow on the saved databases, without the stage checks
# (for restarting a step by hand, e.g. make step-do-finish)
step-%:
	$(ORFS) $*

# hand-off views for chip integration
# The views describe HANDOFF_DB, the routed database unless an ECO has followed it, and
# the GDS merged beside it. Run make final (or the ECO) first.
HANDOFF_DB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_BUMPS ?= $(FLOW_RESULTS)
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_MODES = func shift capture
HANDOFF_MODEL_CORNERS = SS FF
HANDOFF_SPEF_CORNERS = SS FF TT
HOOK_FILES = $(filter %.tcl %.mk,$(FLOORPLAN_FILES) $(PLACE_FILES) $(CTS_FILES) $(GRT_FILES))
IR_MAPS = $(wildcard $(PROJECT_DIR)/handoff/ir_*.csv $(PROJECT_DIR)/handoff/ir_*.png)
HANDOFF_VIEWS = $(DESIGN_NAME).gds $(DESIGN_NAME)_hooks.txt $(DESIGN_NAME).lef \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(DESIGN_NAME)_$(corner).lib) \
  $(DESIGN_NAME).v $(DESIGN_NAME)_physical.v $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN_NAME)_$(mode).sdc) $(DESIGN_NAME)_scan_chains.json $(notdir $(IR_MAPS))
HANDOFF_RUN = $(ORFS) run HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)
step_start = @date +%s > $(HANDOFF_WORK)/$@.start
step_end = @echo "$@ $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/$@.start) ))" | tee -a $(HANDOFF_WORK)/times.txt

.PHONY: handoff handoff-start handoff-gds handoff-sdc handoff-physical handoff-models handoff-read handoff-copies

handoff-start:
	@test -s $(HANDOFF_DB) || { echo "handoff: no database $(HANDOFF_DB)"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/hooks $(HANDOFF_WORK)

# routed GDS and the hooks that made it
handoff-gds: handoff-start
	$(step_start)
	cp $(HANDOFF_GDS) $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(HOOK_FILES) $(HANDOFF)/hooks/
	{ echo "database $(HANDOFF_DB)"; \
	  echo "commit $$(git -C $(PROJECT_DIR) describe --always --dirty)"; \
	  cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(HOOK_FILES)); } > $(HANDOFF)/$(DESIGN_NAME)_hooks.txt
	$(step_end)

# constraints of each mode in one file
# Each mode is read twice on the database, from the project's files and flattened, and the
# constraints that the timer holds must match. The model's copy may differ from the
# functional one in the driving cells alone.
handoff-sdc: handoff-start
	$(step_start)
	for mode in $(HANDOFF_MODES); do \
	  python3 $(PROJECT_DIR)/scripts/flatten_sdc.py $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_$$mode.sdc \
	    -o $(HANDOFF)/$(DESIGN_NAME)_$$mode.sdc || exit 1; \
	  for form in project flat; do \
	    sdc=$$([ $$form = flat ] && echo $(HANDOFF)/$(DESIGN_NAME)_$$mode.sdc || echo $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_$$mode.sdc); \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_sdc_$${mode}_$$form \
	      HANDOFF_SDC_IN=$$sdc HANDOFF_SDC_OUT=$(HANDOFF_WORK)/read_$${mode}_$$form.sdc > /dev/null || exit 1; \
	  done; \
	  diff <(grep -v '^#' $(HANDOFF_WORK)/read_$${mode}_project.sdc) <(grep -v '^#' $(HANDOFF_WORK)/read_$${mode}_flat.sdc) \
	    > $(HANDOFF_WORK)/read_$$mode.diff || { echo "handoff: flat $$mode constraints read differently"; exit 1; }; \
	  echo "handoff: $$mode constraints read the same flat"; \
	done
	python3 $(PROJECT_DIR)/scripts/flatten_sdc.py $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc \
	  --drop set_driving_cell -o $(HANDOFF_WORK)/model.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_sdc_model \
	  HANDOFF_SDC_IN=$(HANDOFF_WORK)/model.sdc HANDOFF_SDC_OUT=$(HANDOFF_WORK)/read_model.sdc > /dev/null
	diff <(grep -v '^#' $(HANDOFF_WORK)/read_func_flat.sdc) <(grep -v '^#' $(HANDOFF_WORK)/read_model.sdc) \
	  | grep '^[<>]' > $(HANDOFF_WORK)/read_model.diff || true
	@if [ ! -s $(HANDOFF_WORK)/read_model.diff ] || grep -qv '^< set_driving_cell ' $(HANDOFF_WORK)/read_model.diff; then \
	  echo "handoff: the model's constraints differ from func by more than the driving cells"; exit 1; \
	fi
	@echo "handoff: the model's constraints are func without $$(wc -l < $(HANDOFF_WORK)/read_model.diff) driving cells"
	$(step_end)

# netlists, parasitics at each corner, and the abstract
handoff-physical: handoff-start
	$(step_start)
	$(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_physical.tcl RUN_LOG_NAME_STEM=7_handoff_physical \
	  HANDOFF_CORNERS="$(HANDOFF_SPEF_CORNERS)" > $(HANDOFF_WORK)/physical.log
	python3 $(PROJECT_DIR)/scripts/check_abstract.py $(HANDOFF)/$(DESIGN_NAME).lef --bumps $(HANDOFF_BUMPS) --self-test
	$(step_end)

# timing models, one corner a session
# With both corners loaded in one session, the fast model took the slow corner's minimum
# clock periods and the slow setup of fab_rst_n.
handoff-models: handoff-physical handoff-sdc
	$(step_start)
	for corner in $(HANDOFF_MODEL_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=7_handoff_model_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model.sdc \
	    HANDOFF_SPEF=$(HANDOFF)/$(DESIGN_NAME)_$$corner.spef > $(HANDOFF_WORK)/model_$$corner.log || exit 1; \
	  grep '^worst slack' $(HANDOFF_WORK)/model_$$corner.log | sed "s/^/handoff: $$corner model session, no driving cells, /"; \
	done
	$(step_end)

# read every view back at each corner
handoff-read: handoff-physical handoff-models
	$(step_start)
	for corner in $(HANDOFF_MODEL_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_read.tcl RUN_LOG_NAME_STEM=7_handoff_read_$$corner \
	    HANDOFF_CORNER=$$corner > $(HANDOFF_WORK)/read_$$corner.log || exit 1; \
	  grep -E '^(netlist|abstract|timing model)' $(HANDOFF_WORK)/read_$$corner.log | sed 's/^/handoff: read /'; \
	done
	$(step_end)

# scan chains and IR maps
handoff-copies: handoff-start
	$(step_start)
	cp $(FLOW_WORK)/scan_chains.json $(HANDOFF)/$(DESIGN_NAME)_scan_chains.json
	@cmp -s $(FLOW_WORK)/scan_chains.json $(PROJECT_DIR)/handoff/$(DESIGN_NAME)_scan_chains.json || \
	  echo "handoff: note that handoff/$(DESIGN_NAME)_scan_chains.json differs from this layout's chains"
	cp $(IR_MAPS) $(HANDOFF)/
	$(step_end)

handoff: handoff-gds handoff-sdc handoff-physical handoff-models handoff-read handoff-copies
	python3 $(PROJECT_DIR)/scripts/handoff_summary.py $(HANDOFF) --times $(HANDOFF_WORK)/times.txt $(HANDOFF_VIEWS)
