# Routed ECO, one round for one set of constraints
# A shift round loads one corner. Its port budgets count from the register nearest the mean
# test clock arrival, and with both corners loaded that register was not the one that
# sign-off finds at each corner, so the scan inputs of group 3 missed hold by up to 162 ps
# in sign-off where the round read them met.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] parasitics.tcl]
set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef

# load the routed layout and its extracted wires, then this round's constraints
# The port budgets take their reference register from the clock arrivals at the time the
# constraints are read, so they are read once the wires are annotated. OpenSTA adds a second
# SDC to the first, so each set of constraints gets a round of its own.
set mode $::env(ECO_MODE)
set wrapper [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc w]
puts $wrapper "source [dict get [dict create shift $::env(SHIFT_SDC) layout $::env(LAYOUT_SDC)] $mode]"
close $wrapper
set empty [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_load.sdc w]
close $empty
load_design $::env(ECO_INPUT).odb $::env(ECO_OUTPUT)_load.sdc
set block [ord::get_db_block]

# bar the cells that the flow's own steps bar
# Loading a saved step does not do it, and slew repair here had strung HB1xp67 delay cells
# on a long net of the intake and cost setup 131 ps.
set_dont_use $::env(DONT_USE_CELLS)

read_routed_parasitics $spef $::env(CORNERS)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
set_propagated_clock [all_clocks]

# read the wires again, since a load that the constraints set after them is not timed
read_routed_parasitics $spef $::env(CORNERS)
if {$mode eq "layout"} {
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
  set_clock_uncertainty -hold [expr {8 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}] $sram_clock_pins
}

# Hold repair keeps the flow's margin. Registers that take an input port get ECO_HOLD_MARGIN
# more in the layout round, because sign-off's extraction read hold up to 8 ps below the
# flow's on those paths. A larger margin everywhere padded about 6,600 chain links that met
# hold by less than 25 ps, and in the shift round their cells cost func setup 219 ps.
set margin $::env(HOLD_SLACK_MARGIN)
if {$mode eq "layout"} {
  set functional_inputs [get_ports -filter "direction == input" {rpt_* gnt_ready mpcp_time* ahb_*}]
  set port_registers [get_fanout -from $functional_inputs -endpoints_only -flat]
  set port_clock_pins [get_pins -of_objects [get_cells -of_objects $port_registers] -filter "direction == input && is_clock"]
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_HOLD_MARGIN)}] $port_clock_pins
  puts "registers behind input ports with the larger hold margin: [llength $port_clock_pins]"
}

proc report_modes {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# record every net's pins and their cells' places
# A net whose record changes gets its wires removed and is routed again.
proc net_records {block} {
  set records [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}

# keep the clock network and the kit cells behind wrappers
set kept {}
foreach inst [$block getInsts] {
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

# in shift, keep the paths of ports with tight functional budgets
set port_nets {}
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] port_paths.tcl]
  set port_nets [keep_port_paths $::env(SHIFT_KEPT_PORTS)]
}

report_modes "$mode before the round"
set before [net_records $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# take out the fill and open incremental routing
remove_fillers
global_route -start_incremental

# give every port that meets logic a kept port buffer
# Stitching connects each chain head to its scan_in net, where only hold repair puts a
# buffer, and placement repair took the buffer off rpt_valid, which fed one gate. Hold
# repair sizes some port buffers to HB cells, which still count as buffers. The layout
# round does it, since the shift rounds keep the functional port nets.
if {$mode eq "layout"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fab_clk scan_clk}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set buffer_pin [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
      if {[$bterm getIoType] eq "INPUT" && !$buffer_pin} {
        set bare 1
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer_pin} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }

    # place it 2 um inside the edge that the pin lies on
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$die xMin]} {
      set x [expr {$x + 2}]
    } elseif {[$box yMax] >= [$die yMax]} {
      set y [expr {$y - 2}]
    } else {
      set y [expr {$y + 2}]
    }
    set index [string map {\[ _ \] {}} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name ${index}_port_buffer -net_name ${index}_port_buffer_net]
    set_dont_touch $buffer
    puts "port buffer added at [$bterm getName]"
  }
}

# balance the group roots on the routed clock wires
# The tree was balanced on estimated wires, and routing moved the group means up to 26 ps
# apart again, which asked for about 1,000 hold cells between the groups.
if {$mode eq "layout"} {
  set roots {}
  foreach inst $kept {
    if {[regexp {^u_clock_reset[./]u_(core_root_\d+|fab_root)[./]u_mux$} [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend roots $inst
    }
  }
  set ::env(CLOCK_REPORT) $::env(ECO_OUTPUT)_routed
  source [file join [file dirname [info script]] clock_report.tcl]
  set ::clock_balance_label $::env(ECO_OUTPUT)
  set ::env(CLOCK_BALANCE_TOLERANCE) $::env(ECO_CLOCK_BALANCE_TOLERANCE)
  source [file join [file dirname [info script]] clock_balance.tcl]
  foreach inst $roots {
    $inst setDoNotTouch 1
  }

  # read the constraints again on the balanced tree
  # The port budgets take their reference register, the one nearest the mean arrival, when the
  # constraints are read. Read before the balance, they kept a register that the balance had
  # moved off the mean: on b30 the round read +1.0 ps at SS where the same constraints read on
  # the final tree gave -1.0 ps, and sign-off -2.4 ps, from rpt_valid to the intake's skid
  # register. The hold margins on pins are set again with them.
  read_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -hold [expr {8 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}] $sram_clock_pins
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_HOLD_MARGIN)}] $port_clock_pins
  report_modes "$mode on the balanced tree"
}

# cut the long routed nets whose wire sets the slew (flow/split_nets.tcl)
# Judged on the extracted wires, before any repair here changes them.
if {$mode eq "layout"} {
  source [file join [file dirname [info script]] split_nets.tcl]
  set repeaters [split_long_nets $::env(ECO_SPLIT_DISTANCE) $::env(ECO_SPLIT_SLEW) $::env(ECO_SPLIT_BUFFER)]
} else {
  set repeaters {}
}

# repair hold, and in the layout constraints slew, load and setup
# The layout constraints time func and, with the group clocks aligned, capture. Shift is a
# round of its own because its staggered clocks open other hold paths.
# Hold repair pads only ends that miss the margin: padding the ends that met it narrowly
# took 72 cells in one round and setup at SS from -11 to -140 ps.
if {$mode eq "layout"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
repair_timing -hold -hold_margin $margin -skip_size_down -hold_missed_only

# Hold repair loads nets that slew repair had left within limits: sign-off found inputs at up
# to 0.38 ns against 0.32 after a round that ended there. Repair slew and load again, hold
# once more for what that sped up, and setup last.
if {$mode eq "layout"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -hold -hold_margin $margin -skip_size_down -hold_missed_only
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
}
puts "slew violations [sta::max_slew_violation_count], load violations [sta::max_capacitance_violation_count]"
report_modes "$mode after repair"

# place the new and resized cells, the rest held where they are
# Cells of the fenced units stay free, so that a resized cell finds room inside its fence.
# Only the cells locked here are freed again: taps and other cells that the floorplan fixed
# stay fixed. Freeing every locked cell had let a later round move 328 taps inside the fences.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] eq "NULL" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "cells held in place: [llength $held]"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# route again what changed
set after [net_records $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "nets routed again: $changed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -drc_report_iter_step 5 -verbose 1

# fill, supplies and the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $port_nets {
  $net setDoNotTouch 0
}
foreach repeater $repeaters {
  unset_dont_touch $repeater
}
read_routed_parasitics $spef $::env(CORNERS)
report_modes "$mode after the round"
if {$mode eq "layout"} {
  # the constraints read once more on the routed tree, as sign-off reads them
  read_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
  set_propagated_clock [all_clocks]
  report_modes "$mode after the round, constraints read on the routed tree"
}
puts "after the round: slew violations [sta::max_slew_violation_count], load violations [sta::max_capacitance_violation_count]"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
