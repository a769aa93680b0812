# Routed ECO settings of zastrugi_dba

# extra hold margin in ps of registers that take an input port, in the layout round
# Sign-off's extraction read hold up to 8 ps below the flow's on the input port paths.
export ECO_HOLD_MARGIN = 10

# buffer that the ECO puts at a scan input that has none, as the floorplan does at scan_out
export ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R

# least shortfall in ps of a group's mean clock arrival that gets a balance buffer on the
# routed layout (flow/clock_balance.tcl)
# One buffer adds 18 to 27 ps there, so a smaller shortfall is left as it is.
export ECO_CLOCK_BALANCE_TOLERANCE = 10
