# Clock tree settings of zastrugi_dba

# tree and its repair
# The flow's own repair after the tree is skipped, so that the port budgets are
# read again against the built tree before timing is repaired (cts_post.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# LVT buffers cut the insertion delay of the tree at SS by about a quarter.
# The tree builder keeps back 38 ps of its skew limit for what legalizing and routing add
# (CTS-0911). With a limit of 30 ps nothing was left, so it stopped balancing and group 0
# came out with 120 to 190 ps of skew. A limit of 50 ps leaves it 12 ps to balance in.
export CTS_ARGS = -max_skew 50 -buf_list {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# trunks from the west pins to the group roots (cts_pre.tcl)
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_LAYERS = M6-M7
# balance of the west pair of groups against the east pair: um of wire, and buffers
export CLOCK_TRUNK_WEST_LEAD = 0
export CLOCK_TRUNK_EAST_RELAYS = 0

# balance of the group roots after the tree (clock_balance.tcl): buffer, tolerance in ps
# before the first buffer, most buffers a root input, and the sizes tried for the last one
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 5
export CLOCK_BALANCE_MAX = 12
export CLOCK_BALANCE_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R

# register clock gates (cts_pre.tcl): widest spread of loads in um that a gate drives alone
export CLOCK_GATE_SPAN = 40
export CLOCK_GATE_LOADS = 12

export LAYOUT_SDC = $(FLOW_SDC)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/zastrugi_dba_shift.sdc

# hold margins in ps
# The SRAM models hold every input for a flat 50 ps, the same at both slews, and sign-off
# derates their typical-only view by 10%. Repair keeps 20 ps at the SRAM pins, which covers
# that derate and the margin of every other end. The 50 ps that repair once added on top of
# the model's own hold took 6,703 hold cells, 4.2% of the cell area.
export HOLD_SLACK_MARGIN = 15
export SRAM_HOLD_MARGIN = 20

# ports whose paths shift repair leaves alone, because their functional budgets leave no room
# for the stagger (flow/port_paths.tcl)
export SHIFT_KEPT_PORTS = rpt_* gnt_* mpcp_time*
