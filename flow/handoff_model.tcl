# Timing model of one corner

set corner $::env(HANDOFF_CORNER)
set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
define_corners $corner
foreach library $::env($libraries) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set design [[ord::get_db_block] getName]

# read the functional constraints against the built tree
# The port budgets take their reference register from the tree only once this is set.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# report the session's slack
report_worst_slack -max
report_worst_slack -min

write_timing_model -corner $corner -library_name ${design}_$corner $::env(HANDOFF_DIR)/${design}_$corner.lib
