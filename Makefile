# Build of zastrugi_dba

SHELL := /bin/bash

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

include $(PROJECT_DIR)/tools/tools.mk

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
PLACE_FILES = $(addprefix $(PROJECT_DIR)/flow/,scan_stitch.tcl report_timing.tcl)
CTS_FILES = $(addprefix $(PROJECT_DIR)/flow/,cts.mk cts_pre.tcl cts_post.tcl clock_report.tcl shift_repair.tcl) \
  $(PROJECT_DIR)/constraints/zastrugi_dba_shift.sdc
GRT_FILES = $(addprefix $(PROJECT_DIR)/flow/,route.mk grt_post.tcl)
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

.PHONY: synth floorplan place cts grt route final check-floorplan picture picture-route early

synth:
	@mkdir -p $(SYNTH_DIR)
	$(call stage,synth,$(RTL_FILES) $(RTL_SOURCES) $(CONSTRAINTS) $(PROJECT_DIR)/tools/synth.tcl,$(SYNTH_NETLIST),\
	  $(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0)
	@python3 $(PROJECT_DIR)/scripts/cell_counts.py $(SYNTH_NETLIST) $(PLATFORM_DIR)/lef | tee $(SYNTH_DIR)/cell_counts.txt

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth $(CONSTRAINTS) $(FLOORPLAN_FILES) $(PROJECT_DIR)/Makefile $(PROJECT_DIR)/tools/tools.mk,\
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

# the flow as CI runs it, through detailed routing
# The check fails on an unrouted net, a router violation or negative slack, and lists
# what sign-off still has pending.
.PHONY: ci-flow
ci-flow: route
	python3 $(PROJECT_DIR)/scripts/check_route.py --summary $(FLOW_REPORTS)/5_route_summary.txt \
	  --drc $(FLOW_REPORTS)/5_route_drc.rpt --pending $(PROJECT_DIR)/signoff/pending

# fill, final database and GDS
final: route
	$(call stage,final,$(STAMPS)/route,$(FLOW_RESULTS)/6_final.gds,\
	  $(ORFS) do-finish && $(ORFS) do-gds)

# clock arrivals of the final layout at every corner, in func and in shift (stagger on)
.PHONY: clock-corners
clock-corners: final
	for corner in WC TC BC; do for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/clock_corners.tcl RUN_LOG_NAME_STEM=7_clock_$${mode}_$${corner} \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode PROJECT_DIR=$(PROJECT_DIR) || exit 1; \
	done; done
	awk 'NR == 1 || FNR > 1' $(foreach corner,WC TC BC,$(foreach mode,func shift,$(FLOW_REPORTS)/clock_$(mode)_$(corner).rpt)) \
	  | tee $(FLOW_REPORTS)/clock_corners.rpt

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

early: place
	$(call stage,early,$(STAMPS)/place $(CONSTRAINTS) $(SIGNOFF_FILES),$(BUILD)/signoff/$(DESIGN_NAME)-func.early,\
	  cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --early $(PLACED_DEF))

# the project's own simulations and the equivalence proof
include $(PROJECT_DIR)/tools/sim.mk
include $(PROJECT_DIR)/tools/shift_sim.mk $(PROJECT_DIR)/tools/eqcheck.mk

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
	  --outline $(FLOW_WORK)/outline.mk --clock-report $(FLOW_REPORTS)/5_route_clock.rpt \
	  --chains $(FLOW_WORK)/scan_chains.json --summary $(FLOW_REPORTS)/5_route_summary.txt \
	  --pending $(PROJECT_DIR)/signoff/pending

# continuous integration: testbench, mutants and coverage, reset check, the flow through
# detailed routing and its checks, the stagger offsets, and equivalence of the last netlist with the RTL
.PHONY: ci function
function:
	cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage \
	  -j $(THREADS) --out $(BUILD)/signoff/function

ci: function xcheck check-floorplan bumps early ci-flow check-layout scan-offsets equiv
	@echo "ci: all steps passed"

# the whole level from a clean checkout: layout to GDS, sign-off in both power variants,
# and the project's own checks
.PHONY: signoff
signoff: ci clock-corners shift-sim
	cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN_NAME).toml -D variant=func -j $(THREADS) \
	  --out $(BUILD)/signoff/$(DESIGN_NAME)-func
	cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN_NAME).toml -D variant=shift -j $(THREADS) \
	  --out $(BUILD)/signoff/$(DESIGN_NAME)-shift

# one step of the layout flow on the saved databases, without the stage checks
# (for restarting a step by hand, e.g. make step-do-finish)
step-%:
	$(ORFS) $*
