# Timing of a saved step

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] parasitics.tcl]
load_design $::env(TIMING_DB) $::env(TIMING_SDC)
set stem [file rootname $::env(TIMING_DB)]
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { read_routed_parasitics $::env(RESULTS_DIR)/${stem}.spef $::env(CORNERS) }
}
set summary [open $::env(REPORTS_DIR)/${stem}_summary.txt w]
puts $summary "stage $stem"
puts $summary "parasitics $parasitics"

# slack at each corner
set out [open $::env(REPORTS_DIR)/${stem}_timing.rpt w]
foreach name $::env(CORNERS) {
  set wns [worst_slack -max -corner $name]
  set tns [total_negative_slack -max -corner $name]
  set hold [worst_slack -min -corner $name]
  set hold_tns [total_negative_slack -min -corner $name]
  set line [format "corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %8.1f ps" $name $wns $tns $hold $hold_tns]
  puts $line
  puts $out $line
  puts $summary [format "setup_wns_%s %.1f\nsetup_tns_%s %.1f\nhold_wns_%s %.1f\nhold_tns_%s %.1f" \
    $name $wns $name $tns $name $hold $name $hold_tns]
}
close $out

# cell area, hold buffers and threshold flavours
# Repair names the buffers that it adds for hold after the step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set cells 0
set hold_cells 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set line [format "cells %d, area %.1f um2 (%.1f%% of the core without macros counted), hold buffers %d, %.1f um2 (%.2f%% of cell area), SLVT %d" \
  $cells $cell_area [expr {100.0 * $cell_area / $core_area}] $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] [dict get $flavours SL]]
puts $line
puts $summary [format "cells %d\ncell_area_um2 %.1f\nhold_buffers %d\nhold_area_pct %.2f\nslvt_cells %d\nlvt_cells %d\nrvt_cells %d" \
  $cells $cell_area $hold_cells [expr {100.0 * $hold_area / $cell_area}] [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R]]

# nets that the router left open
if {$parasitics eq "extraction"} {
  set open_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  puts "signal nets without wires: $open_nets"
  puts $summary "unrouted_nets $open_nets"
}
close $summary

# worst paths at the slow corner
report_checks -corner slow -path_delay max -group_path_count 3 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 3 -format end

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
set out [open $::env(REPORTS_DIR)/${stem}_units.rpt w]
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

# clock arrivals by group once the tree stands
if {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]] > 0 && [get_property [lindex [all_clocks] 0] is_propagated]} {
  set ::env(CLOCK_REPORT) $stem
  source [file join [file dirname [info script]] clock_report.tcl]
}

# worst path of each unit
foreach item [lmap {unit figures} $units {list $unit [lindex $figures 3]}] {
  lassign $item unit pin
  puts "Worst path of $unit"
  set endpoint [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  report_checks -corner slow -path_delay max -to $endpoint -format full_clock_expanded -fields {fanout cap slew}
}
