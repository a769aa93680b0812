# Synthesis with equivalence hints

# Wrap the synthesis command of the project script, so that the netlist and its hints come from one run.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(EQUIV_STAGES)
  write_hints $::env(EQUIV_HINTS)
}

source $env(PROJECT_DIR)/tools/synth.tcl
