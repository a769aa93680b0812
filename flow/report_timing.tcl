# Timing of a saved step

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB) $::env(TIMING_SDC)
estimate_parasitics -placement

# slack at each corner
set out [open $::env(REPORTS_DIR)/[file rootname $::env(TIMING_DB)]_timing.rpt w]
foreach name $::env(CORNERS) {
  set wns [worst_slack -max -corner $name]
  set tns [total_negative_slack -max -corner $name]
  set hold [worst_slack -min -corner $name]
  set line [format "corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $name $wns $tns $hold]
  puts $line
  puts $out $line
}
close $out

# worst paths at the slow corner
report_checks -corner slow -path_delay max -group_path_count 3 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}

# failing setup endpoints by unit at the slow corner
set units {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![regexp {^(u_[a-z_]+)[./]} $pin -> unit]} {
    set unit top
  }
  lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0.0 0.0 {}}}] count worst total worst_pin
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
  dict set units $unit [list [incr count] $worst [expr {$total + $slack}] $worst_pin]
}
set out [open $::env(REPORTS_DIR)/[file rootname $::env(TIMING_DB)]_units.rpt w]
set header [format "%-14s %9s %10s %12s  %s" unit endpoints "WNS ps" "TNS ps" "worst endpoint"]
puts $header
puts $out $header
foreach item [lsort -real -index 2 [lmap {unit figures} $units {concat $unit $figures}]] {
  lassign $item unit count worst total worst_pin
  set line [format "%-14s %9d %10.1f %12.1f  %s" $unit $count $worst $total $worst_pin]
  puts $line
  puts $out $line
}
close $out

# worst path of each unit
foreach item [lmap {unit figures} $units {list $unit [lindex $figures 3]}] {
  lassign $item unit pin
  puts "Worst path of $unit"
  set endpoint [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  report_checks -corner slow -path_delay max -to $endpoint -format full_clock_expanded -fields {fanout cap slew}
}
