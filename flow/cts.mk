# Clock tree settings of zastrugi_dba

# tree and its repair
# The flow's own repair after the tree is skipped, so that the port budgets are
# read again against the built tree before timing is repaired (cts_post.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# LVT buffers cut the insertion delay of the tree at SS by about a quarter.
export CTS_ARGS = -max_skew 30 -buf_list {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# trunks from the west pins to the group roots (cts_pre.tcl)
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_LAYERS = M6-M7
# balance of the west pair of groups against the east pair: um of wire, and buffers
export CLOCK_TRUNK_WEST_LEAD = 70
export CLOCK_TRUNK_EAST_RELAYS = 1

# register clock gates (cts_pre.tcl): widest spread of loads in um that a gate drives alone
export CLOCK_GATE_SPAN = 40
export CLOCK_GATE_LOADS = 12

export LAYOUT_SDC = $(FLOW_SDC)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/zastrugi_dba_shift.sdc

# hold margins in ps
# Every SRAM input gets 50 ps of hold slack, by a larger hold uncertainty on
# the SRAM clock pins during repair.
export HOLD_SLACK_MARGIN = 15
export SRAM_HOLD_MARGIN = 50
