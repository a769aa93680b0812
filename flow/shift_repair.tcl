# Shift repair after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl

# load the tree with the shift constraints alone
# The group clocks are staggered here, which the layout constraints leave out.
set ::clock_tree_built 1
set wrapper [open $::env(RESULTS_DIR)/4_2_shift.sdc w]
puts $wrapper "source $::env(SHIFT_SDC)"
close $wrapper
load_design 4_1_cts.odb 4_2_shift.sdc

# bar the cells that the flow's own steps bar, which loading a saved step does not do
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "shift %s at %s: setup WNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_corners "before repair"
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# keep the clock network as the layout constraints built it
# In shift only scan_clk exists, so the core and fabric trunks would look like free logic.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[string match clk* $name] || [string match u_clock_reset* $name] || [string match ICG* $master]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
puts "clock cells kept: [llength $kept]"

# keep the paths of ports with tight functional budgets
source [file join [file dirname [info script]] port_paths.tcl]
set port_nets [keep_port_paths $::env(SHIFT_KEPT_PORTS)]

# repair hold at chain heads, the SE tree and the scan outputs
# Setup in shift has nanoseconds to spare, and a setup repair here would undo the functional
# repair on paths that the shift constraints cut.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_size_down -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -format end

foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $port_nets {
  $net setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/4_2_shift_repair.odb
