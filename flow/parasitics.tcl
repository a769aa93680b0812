# Parasitics of the routed wires

# Extract the routed wires and hand them to the timer through SPEF, once for each corner.
# Extraction alone leaves the timer on its earlier estimates, and a single read_spef
# annotates only the first corner.
proc read_routed_parasitics {spef corners} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if {[llength $corners] == 0} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
