# Clock arrivals of the final layout, one corner and one mode a session

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
read_routed_parasitics $::env(RESULTS_DIR)/clock_${mode}_$corner.spef {}
read_sdc $::env(PROJECT_DIR)/constraints/zastrugi_dba_$mode.sdc
set_propagated_clock [all_clocks]
set clock_name [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]

# read the groups from the scan hand-off
set handle [open $::env(SCAN_HANDOFF)]
set group_of {}
set group -1
while {[gets $handle line] >= 0} {
  if {[regexp {"name": "chain_\d+", "group": (\d+)} $line -> group]} {
    continue
  } elseif {$group >= 0 && [regexp {^\s*"(.*)",?$} $line -> name]} {
    dict set group_of [string map {\\ ""} $name] $group
  }
}
close $handle

# late rise arrival of the mode's clock at every core scan flop
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  set name [string map {\\ ""} [get_full_name [get_property $pin instance]]]
  if {![dict exists $group_of $name] || $clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  dict lappend arrivals [dict get $group_of $name] [get_property $pin arrival_max_rise]
}

# write one line a group, with the root's arrival
set out [open $::env(REPORTS_DIR)/clock_${mode}_${corner}.rpt w]
puts $out [format "%-6s %-6s %-5s %6s %9s %9s %9s %9s %9s" corner mode group flops root_ps min_ps mean_ps max_ps skew_ps]
foreach group [lsort -integer [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set root [get_property [get_pins u_clock_reset.u_core_root_$group.u_mux/Y] arrival_max_rise]
  set line [format "%-6s %-6s %-5s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $mode $group [llength $values] $root $low $mean $high [expr {$high - $low}]]
  puts $line
  puts $out $line
}
close $out
