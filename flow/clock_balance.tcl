# Balance of the group roots

# The tree builder sizes the tree of each group on its own, and one placement gave group 3
# a tree 40 ps deeper than the others, which the trunk, balanced by wire length, cannot
# follow. Buffers ahead of the earlier roots bring each group's mean arrival at SS near the
# latest group's, once for the core clock input of the core roots and once for the test
# clock input of the core roots and the fabric root, aligned as in capture. The last buffer
# of each root is then sized for the nearest mean, since one buffer adds about 27 ps. On the
# routed layout the ECO runs it again on the extracted wires, where ::clock_balance_label
# names its buffers and no estimate of the wires follows each change.

if {![info exists ::clock_balance_label]} {
  set ::clock_balance_label tree
}
proc update_wires {} {
  if {$::clock_balance_label eq "tree"} {
    estimate_parasitics -placement
  }
}

set balance_cell [get_lib_cells */$::env(CLOCK_BALANCE_BUFFER)]
set fabric_flops {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  if {"fab_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    dict set fabric_flops [string map {\\ ""} [get_full_name [get_property $pin instance]]] 1
  }
}

# mean late arrival at SS of each group's scan flops
# In scan_mode the fabric flops are a group of their own, whose root takes the test clock of
# group 0 through a tree about 250 ps shorter than the core trees. Left so, they launched the
# AHB outputs in capture 215 ps before the mean test clock that the port budgets count from.
proc group_means {group_of fabric_flops scan_mode} {
  set_case_analysis $scan_mode [get_ports scan_mode]
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
    set name [string map {\\ ""} [get_full_name [get_property $pin instance]]]
    if {![dict exists $group_of $name]} {
      continue
    }
    if {[dict exists $fabric_flops $name]} {
      if {$scan_mode} {
        dict lappend arrivals fab [get_property $pin arrival_max_rise]
      }
      continue
    }
    dict lappend arrivals [dict get $group_of $name] [get_property $pin arrival_max_rise]
  }
  unset_case_analysis [get_ports scan_mode]
  return [dict map {group values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

set block [ord::get_db_block]
set root_muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./]u_core_root_(\d+)[./]u_mux$} [$inst getName] -> group]} {
    dict set root_muxes $group $inst
  }
  if {[regexp {^u_clock_reset[./]u_fab_root[./]u_mux$} [$inst getName]]} {
    dict set root_muxes fab $inst
  }
}

foreach {input scan_mode label} {B1 0 core A1 1 test} {
  set means [group_means $group_of $fabric_flops $scan_mode]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "%s clock group means at SS before balancing: %s ps" $label \
    [join [lmap {group mean} $means {format "%s %.1f" $group $mean}] ", "]]
  dict for {group mean} $means {
    set step 0.0
    set count 0
    set added {}
    set mux [dict get $root_muxes $group]
    set location [lmap value [$mux getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]

    # add one buffer at a time while the group is short by more than half a buffer
    while {$count < $::env(CLOCK_BALANCE_MAX) && $latest - $mean > ($count == 0 ? $::env(CLOCK_BALANCE_TOLERANCE) : $step / 2.0)} {
      set name clk_balance_${::clock_balance_label}_${label}_${group}_$count
      set buffer [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins [$mux getName]/$input] \
        -location $location -buffer_name $name -net_name ${name}_net]
      lappend added $buffer
      update_wires
      set now [dict get [group_means $group_of $fabric_flops $scan_mode] $group]
      set step [expr {$now - $mean}]
      set mean $now
      incr count
    }

    # size the last buffer for the mean nearest the latest group's
    if {$count > 0} {
      set last [$block findInst [get_full_name $buffer]]
      set best [[$last getMaster] getName]
      set best_gap [expr {abs($latest - $mean)}]
      foreach master $::env(CLOCK_BALANCE_SIZES) {
        $last swapMaster [[ord::get_db] findMaster $master]
        update_wires
        set now [dict get [group_means $group_of $fabric_flops $scan_mode] $group]
        if {abs($latest - $now) < $best_gap} {
          set best $master
          set best_gap [expr {abs($latest - $now)}]
        }
      }
      $last swapMaster [[ord::get_db] findMaster $best]
      update_wires
      set mean [dict get [group_means $group_of $fabric_flops $scan_mode] $group]
    }
    foreach buffer $added {
      set_dont_touch $buffer
    }
    puts [format "  group %s: %d buffers, mean %.1f ps against %.1f ps" $group $count $mean $latest]
  }
}
