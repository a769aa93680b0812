# Routed ECO settings of zastrugi_dba

# extra hold margin in ps of registers that take an input port, in the layout round
# Sign-off's extraction read hold up to 8 ps below the flow's on the input port paths.
export ECO_HOLD_MARGIN = 10
