# Clock arrivals by scan group

# read the groups from the scan hand-off
# The hand-off holds one chain header or one cell name a line, as scan_stitch.tcl writes it.
# Names are compared without their escapes.
set handle [open $::env(SCAN_HANDOFF)]
set group_of {}
set boundaries {}
set group -1
while {[gets $handle line] >= 0} {
  if {[regexp {"boundaries_um": \[([^\]]*)\]} $line -> values]} {
    set boundaries [split [string map {" " ""} $values] ,]
  } elseif {[regexp {"name": "chain_\d+", "group": (\d+)} $line -> group]} {
    continue
  } elseif {$group >= 0 && [regexp {^\s*"(.*)",?$} $line -> name]} {
    dict set group_of [string map {\\ ""} $name] $group
  }
}
close $handle

# time the functional clocks alone
# The layout constraints leave scan_mode free, so without this the arrivals would be the later
# of the core and the test clock.
set_case_analysis 0 [get_ports scan_mode]

# late arrival at SS and early arrival at FF of every scan flop's clock pin
# With both corners loaded, the max arrival is the slow corner's and the min the fast one's.
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  set name [string map {\\ ""} [get_full_name [get_property $pin instance]]]
  if {![dict exists $group_of $name]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set group [dict get $group_of $name]
  if {"fab_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    set group fab
  }
  dict lappend arrivals $group [list $late $early]
}

# SRAM clock pins, counted with the group whose flops lie around them
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sram_arrivals {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  set box [[[ord::get_db_block] findInst [get_full_name $cell]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set group 0
  foreach boundary $boundaries {
    if {$x > $boundary} {
      incr group
    }
  }
  set pin [get_pins [get_full_name $cell]/clk]
  dict lappend sram_arrivals $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# write the table
set stem [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "clock"}]
set out [open $::env(REPORTS_DIR)/${stem}_clock.rpt w]
set header [format "%-6s %6s %28s %28s %22s" group flops "SS late min/mean/max ps" "FF early min/mean/max ps" "SRAM clk SS vs mean ps"]
puts $header
puts $out $header
set means {}
dict for {group pairs} [lsort -stride 2 -index 0 $arrivals] {
  lassign [spread [lmap pair $pairs {lindex $pair 0}]] slow_low slow_mean slow_high
  lassign [spread [lmap pair $pairs {lindex $pair 1}]] fast_low fast_mean fast_high
  if {$group ne "fab"} {
    lappend means $slow_mean
  }
  set sram "-"
  if {[dict exists $sram_arrivals $group]} {
    lassign [spread [lmap pair [dict get $sram_arrivals $group] {lindex $pair 0}]] sram_low sram_mean sram_high
    set sram [format "%+.1f to %+.1f" [expr {$sram_low - $slow_mean}] [expr {$sram_high - $slow_mean}]]
  }
  set line [format "%-6s %6d %8.1f %8.1f %8.1f   %8.1f %8.1f %8.1f   %22s" $group [llength $pairs] \
    $slow_low $slow_mean $slow_high $fast_low $fast_mean $fast_high $sram]
  puts $line
  puts $out $line
  set line [format "       skew within group: SS %.1f ps, FF %.1f ps" [expr {$slow_high - $slow_low}] [expr {$fast_high - $fast_low}]]
  puts $line
  puts $out $line
}
lassign [spread $means] low mean high
set line [format "core group means at SS from %.1f to %.1f ps, %.1f ps apart" $low $high [expr {$high - $low}]]
puts $line
puts $out $line
close $out
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_latency

unset_case_analysis [get_ports scan_mode]
