# Clock network before the tree

# SRAM clock gates

# Every SRAM clock pin hangs on a clock gate of its own, whose clock pin is a leaf of the
# register tree. The tree builder balances the gate and the SRAM behind it against the
# registers, which put the SRAM clocks within 25 ps of the register mean. Taking the SRAM
# pins off during the tree left them 80 to 120 ps late, because the gate's own delay was
# then not balanced.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
    error "SRAM [$inst getName] is not clocked through a clock gate"
  }

  # size the gate up
  # An ICGx1 took about 200 ps at SS to drive the SRAM clock pin.
  regsub {ICGx\d+} [[$gate getMaster] getName] ICGx4 stronger
  set master [$db findMaster $stronger]
  if {$master ne "NULL"} {
    $gate swapMaster $master
  }

  # put the gate beside the clock pin, just outside the 5 um halo
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set halo [expr {round(5.5 * $dbu)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $halo - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
puts "SRAM clock gates sized and placed at their pins: $moved"

# register clock gates
# The tree builder takes each gate as one of its sinks and builds nothing behind it, though it
# counts the delay behind the gate when it balances the tree. The placer left about a fifth of
# the gates over 20 um from their registers, some 200 um away across the LLID store, with
# slews of nearly 600 ps on their outputs. A gate whose registers spread wide is copied once
# for each narrow part of them, each gate goes to the middle of its part, and gates with many
# loads are sized up.
proc load_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle] [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# split a gate's loads at the median of their wider side until each part is narrow enough
proc narrow_parts {iterms span} {
  lassign [load_centre $iterms] x y width height
  if {[llength $iterms] < 2 || max($width, $height) <= $span} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {
    set box [[$iterm getInst] getBBox]
    list [expr {$index == 0 ? [$box xMin] : [$box yMin]}] $iterm
  }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [narrow_parts [lrange $sorted 0 [expr {$half - 1}]] $span] [narrow_parts [lrange $sorted $half end] $span]]
}

set span_dbu [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {[string match ICG* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set gates_moved 0
set copies 0
set resized 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }

  # copy the gate for every part after the first
  set parts [narrow_parts $loads $span_dbu]
  set part_gates [list $gate]
  for {set part 1} {$part < [llength $parts]} {incr part} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block "[$gate getName]_part${part}_gclk"]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach iterm [lindex $parts $part] {
      $iterm disconnect
      $iterm connect $gated
    }
    lappend part_gates $copy
    incr copies
  }

  # place and size each gate for its part
  foreach part_gate $part_gates part $parts {
    lassign [load_centre $part] x y
    set master [$part_gate getMaster]
    $part_gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $part_gate setPlacementStatus PLACED
    incr gates_moved
    if {[llength $part] > $::env(CLOCK_GATE_LOADS)} {
      regsub {^ICGx[0-9p]+(DC)?_} [$master getName] ICGx8DC_ stronger
      set bigger [$db findMaster $stronger]
      if {$bigger ne "NULL" && $stronger ne [$master getName]} {
        $part_gate swapMaster $bigger
        incr resized
      }
    }
  }
}
puts "register clock gates: $copies copies for wide loads, $gates_moved placed at their registers, $resized sized up"

proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# point at a given length along an L-shaped path, with its first leg horizontal or vertical
proc along {from to length first} {
  lassign $from x0 y0
  lassign $to x1 y1
  set x_step [expr {$x1 > $x0 ? 1 : -1}]
  set y_step [expr {$y1 > $y0 ? 1 : -1}]
  if {$first eq "horizontal"} {
    set leg [expr {abs($x1 - $x0)}]
    if {$length <= $leg} {
      return [list [expr {$x0 + $x_step * $length}] $y0]
    }
    return [list $x1 [expr {$y0 + $y_step * ($length - $leg)}]]
  }
  set leg [expr {abs($y1 - $y0)}]
  if {$length <= $leg} {
    return [list $x0 [expr {$y0 + $y_step * $length}]]
  }
  return [list [expr {$x0 + $x_step * ($length - $leg)}] $y1]
}

# put the retiming flops' clock buffer beside the end of the longest stagger line
# Placed by the flops, it left the line's last HB4xp67 driving 50 um of wire to them, with
# 132 ps of clock slew.
set retime_buffer NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./]u_retime_clock[./]u_buf$} [$inst getName]]} {
    set retime_buffer $inst
  }
}
if {$retime_buffer eq "NULL"} {
  error "no clock buffer of the retiming flops"
}
set line_end NULL
foreach iterm [[[$retime_buffer findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set line_end [$iterm getInst]
  }
}
$retime_buffer setLocation {*}[$line_end getLocation]
$retime_buffer setPlacementStatus PLACED
puts "retiming clock buffer placed beside [$line_end getName]"

# find the group roots and their clock inputs
# Each root mux passes core_clk on B1 and its group's test clock on A1.
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./]u_core_root_(\d+)[./]u_mux$} [$inst getName] -> group]} {
    dict set roots $group $inst
  }
}
if {[dict size $roots] != $::env(SCAN_GROUPS)} {
  error "expected $::env(SCAN_GROUPS) core root muxes, found [dict size $roots]"
}
set root_at {}
dict for {group inst} $roots {
  dict set root_at $group [centre $inst]
}

# take the low threshold flavour of the root muxes, which saves about 15 ps at SS
dict for {group inst} $roots {
  regsub {_R$} [[$inst getMaster] getName] _L faster
  set master [$db findMaster $faster]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}

# branch points of the tree
# The west pair of roots forks at W, the east pair at E, and the trunk forks at F, each at
# equal wire length to both sides. The branch forks lie on the row of the first root of their
# pair, which keeps the west fork in the band above the LLID store, and the trunk fork on the
# row of the east fork. Where the trees of one pair come out later than those of the other,
# the west side can be given less wire than the east (CLOCK_TRUNK_WEST_LEAD) and the east
# branch relay buffers (CLOCK_TRUNK_EAST_RELAYS), in the core and test trunks alike.
set west_fork [along [dict get $root_at 0] [dict get $root_at 1] [expr {[distance [dict get $root_at 0] [dict get $root_at 1]] / 2.0}] horizontal]
set east_fork [along [dict get $root_at 2] [dict get $root_at 3] [expr {[distance [dict get $root_at 2] [dict get $root_at 3]] / 2.0}] horizontal]
set west_reach [distance $west_fork [dict get $root_at 0]]
set east_reach [distance $east_fork [dict get $root_at 2]]
set fork_span [distance $west_fork $east_fork]
set trunk_fork [along $west_fork $east_fork [expr {($fork_span + $east_reach - $west_reach - $::env(CLOCK_TRUNK_WEST_LEAD)) / 2.0}] vertical]
set branch_fork [dict create 0 $west_fork 1 $west_fork 2 $east_fork 3 $east_fork]
puts [format "clock trunk forks: trunk %.1f %.1f, west %.1f %.1f, east %.1f %.1f um" {*}$trunk_fork {*}$west_fork {*}$east_fork]
dict for {group at} $root_at {
  set fork [dict get $branch_fork $group]
  puts [format "  root %d at %.1f %.1f um, %.1f um of wire from the trunk fork" $group {*}$at \
    [expr {[distance $trunk_fork $fork] + [distance $fork $at]}]]
}

# one buffer, wired and kept from later steps
# Trunk wires take twice the width and spacing of their layers, which halves their resistance.
set trunk_span [string map {- :} $::env(CLOCK_TRUNK_LAYERS)]
create_ndr -name clock_trunk -width "$trunk_span *2" -spacing "$trunk_span *2"
proc trunk_buffer {name location args} {
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -location $location -buffer_name $name -net_name ${name}_net {*}$args]
  set_dont_touch $buffer
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $net
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
  return [get_full_name $net]
}

proc root_pin {roots group name} {
  return [get_pins [[dict get $roots $group] getName]/$name]
}

# relay buffers evenly along the way from the trunk fork to the east fork, nearest the fork first
proc east_relays {name from to loads} {
  set length [distance $from $to]
  set count $::env(CLOCK_TRUNK_EAST_RELAYS)
  for {set relay 1} {$relay <= $count} {incr relay} {
    trunk_buffer ${name}_$relay [along $from $to [expr {$length * $relay / ($count + 1.0)}] vertical] -load_pins $loads
  }
}

# core_clk: one tree for all four roots
set core_port [$block findBTerm core_clk]
set core_pin_at [list [expr {double([[$core_port getBBox] xMax]) / $dbu + 4.0}] [expr {double([[$core_port getBBox] yMin]) / $dbu}]]
set core_loads [lmap group {0 1 2 3} {root_pin $roots $group B1}]
trunk_buffer clk_core_trunk_pin $core_pin_at -load_pins $core_loads
trunk_buffer clk_core_trunk_fork $trunk_fork -load_pins $core_loads
trunk_buffer clk_core_trunk_west $west_fork -load_pins [list [root_pin $roots 0 B1] [root_pin $roots 1 B1]]
east_relays clk_core_trunk_relay $trunk_fork $east_fork [list [root_pin $roots 2 B1] [root_pin $roots 3 B1]]
trunk_buffer clk_core_trunk_east $east_fork -load_pins [list [root_pin $roots 2 B1] [root_pin $roots 3 B1]]

# test clocks: one chain a group through the same points
# The stagger delays stay beside the pins, so that each group's test clock travels the same
# trunk as its core clock and the groups differ by their delay lines alone.
set scan_port [$block findBTerm scan_clk]
set scan_pin_at [list [expr {double([[$scan_port getBBox] xMax]) / $dbu + 8.0}] [expr {double([[$scan_port getBBox] yMin]) / $dbu}]]
dict for {group fork} $branch_fork {
  set load [root_pin $roots $group A1]
  trunk_buffer clk_test_trunk_${group}_pin $scan_pin_at -load_pins $load
  trunk_buffer clk_test_trunk_${group}_fork $trunk_fork -load_pins $load
  if {$group >= 2} {
    east_relays clk_test_trunk_${group}_relay $trunk_fork $fork $load
  }
  trunk_buffer clk_test_trunk_${group}_branch $fork -load_pins $load
}

# build the trees below the roots alone
# Given the root nets, the tree builder leaves the trunks above them as they are.
set root_nets {}
foreach inst [concat [dict values $roots] [$block findInst u_clock_reset.u_fab_root.u_mux]] {
  lappend root_nets [[[$inst findITerm Y] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $root_nets]]
puts "clock trees from [join $root_nets {, }]"
