# Constraints of one mode as the timer reads them

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# read the mode against the built tree
# The port budgets take their reference register from the tree only once this is set.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC_OUT)
