# Layout flow settings of zastrugi_dba

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = zastrugi_dba
export DESIGN_NICKNAME = zastrugi_dba

# design sources
RTL_FILES ?= $(PROJECT_DIR)/rtl/files.f
export VERILOG_FILES = $(foreach file,$(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILES) 2>/dev/null),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
FLOW_SDC ?= $(PROJECT_DIR)/constraints/zastrugi_dba_flow.sdc
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/zastrugi_dba.v
export SDC_FILE = $(FLOW_SDC)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)

# libraries
# The first threshold flavour gives the flops, the clock tree, ties and fill.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list after the design is read, so it is overridden here.
# Scan flops and clock gates stay free for sizing, DFFHQx4 has no scan twin, and no cell
# may bring an asynchronous set or reset.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* FAx1* DFFLQx4* DFFASRHQN* SDFL* DHL*

# threads and wire values
export NUM_CORES ?= 4
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# floorplan
# The outline comes from the synthesized area (floorplan.tcl writes outline.mk).
-include $(WORK_HOME)/outline.mk
# core width and height fixed at RTL freeze, from 62% starting utilization of the frozen netlist
export FLOORPLAN_CORE = 440.208 108.000
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# repair margins
# Slew and load at sign-off's extraction came out above the estimates of repair, so repair
# keeps a fifth of each limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# scan
export SCAN_CHAINS = 16
export SCAN_GROUPS = 4
export SCAN_EXCLUDE =
export SCAN_SYNC_FIRST_STAGE = *u_stage1
export SCAN_HANDOFF = $(WORK_HOME)/scan_chains.json


# later stages, whose settings change only their own stages
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/eco.mk
