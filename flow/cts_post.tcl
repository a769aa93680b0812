# Repair after the clock tree

# read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance the group roots, then report the tree
set ::env(CLOCK_REPORT) 4_1_cts
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set ::env(CLOCK_REPORT) 4_1_cts_balanced
source [file join [file dirname [info script]] clock_report.tcl]

# widen the hold window at the SRAM pins
# Repair keeps HOLD_SLACK_MARGIN at every end, so the SRAM clock pins get the rest of their
# margin as hold uncertainty on top of the 8 ps that the constraints give every clock.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set_clock_uncertainty -hold [expr {8 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}] $sram_clock_pins

# repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "after repair at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
