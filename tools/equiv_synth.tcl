# Synthesis of the parts of the equivalence proof

# keep the units and the parts of the timeline with the ports of the RTL
# Without -ports synthesis cuts bus ports into bits and drops the bits that the
# neighbouring units leave unread, and no module could then be compared with its RTL.
rename set_keep_hierarchy set_keep_hierarchy_builtin
proc set_keep_hierarchy {args} {
  set_keep_hierarchy_builtin -ports {*}$args {*}$::env(EQUIV_KEEP)
}

# write the netlist with its hierarchy
rename write_netlist write_netlist_builtin
proc write_netlist {args} {
  write_netlist_builtin [lindex $args end]
}

source $env(PROJECT_DIR)/tools/synth.tcl
