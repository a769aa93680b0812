# Synthesis and layout tools

# layout: the flow's steps run in laypnr
export OPENROAD_EXE := $(shell command -v laypnr)

# synthesis
export SYNTH_EFFORT ?= medium
export SYNTH_SETUP_MARGIN ?= 80
SYNTH_CMD = gatesyn $(PROJECT_DIR)/tools/synth.tcl

# simulations and the equivalence proof
include $(PROJECT_DIR)/tools/sim.mk
include $(PROJECT_DIR)/tools/shift_sim.mk
include $(PROJECT_DIR)/tools/capture_sim.mk
include $(PROJECT_DIR)/tools/eqcheck.mk
