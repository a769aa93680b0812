# Routed ECO settings of zastrugi_dba

# extra hold margin in ps of registers that take an input port, in the layout round
# Sign-off's extraction read hold up to 8 ps below the flow's on the input port paths.
export ECO_HOLD_MARGIN = 10

# buffer that the ECO puts at a scan input that has none, as the floorplan does at scan_out
export ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R
