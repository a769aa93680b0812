# Routed ECO settings of zastrugi_dba

# hold margin of the ECO round in the layout constraints in ps, on top of HOLD_SLACK_MARGIN
# Sign-off's extraction read hold up to 8 ps below the flow's on port paths and chain heads.
export ECO_HOLD_MARGIN = 10
