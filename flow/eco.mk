# Routed ECO settings of zastrugi_dba

# extra hold margin in ps of registers that take an input port, in the layout round
# Sign-off's extraction read hold up to 8 ps below the flow's on the input port paths.
export ECO_HOLD_MARGIN = 10

# buffer that the ECO puts at a port that meets logic with none, as the floorplan does at scan_out
export ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R

# least shortfall in ps of a group's mean clock arrival that gets a balance buffer on the
# routed layout (flow/clock_balance.tcl)
# One buffer adds 18 to 27 ps there, so a smaller shortfall is left as it is.
export ECO_CLOCK_BALANCE_TOLERANCE = 10

# setup slack in ps that the layout rounds aim for at SS
# Sign-off read the intake's worst path 4 ps better than the flow, and a round that only
# repaired negative slack left -13 ps. Pin swaps and logic changes are allowed, since the
# equivalence proof covers the routed netlist.
export ECO_SETUP_MARGIN = 20

# long routed nets that get a repeater halfway along in the layout round (flow/split_nets.tcl):
# loads farther than ECO_SPLIT_DISTANCE um from the driver with a slew over ECO_SPLIT_SLEW ps
# at SS on the extracted wires. The slew bar is the limit of 320 ps less the flow's slew
# margin of 20 %. About 40 nets between the intake and the sizer, 190 to 210 um apart across
# the LLID store, were over it, and a 100 um half of such a net stays well under the bar.
export ECO_SPLIT_DISTANCE = 120
export ECO_SPLIT_SLEW = 256
export ECO_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
