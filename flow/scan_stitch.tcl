# Scan groups and chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set group_count $::env(SCAN_GROUPS)
set per_group [expr {$chain_count / $group_count}]

# find each clock root: the net with the most loads driven from inside its root mux
set core_roots {}
set root_cells {}
set fab_root NULL
set root_loads {}
foreach inst [$block getInsts] {
  if {![regexp {u_clock_reset[./]u_(core_root_(\d+)|fab_root)[./]} [$inst getName] -> root group]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [llength [$net getITerms]]
    if {![dict exists $root_loads $root] || $loads > [dict get $root_loads $root]} {
      dict set root_loads $root $loads
      dict set root_cells $root [$inst getName]
      if {$group eq ""} {
        set fab_root $net
      } else {
        dict set core_roots $group $net
      }
    }
  }
}
if {[dict size $core_roots] != $group_count || $fab_root eq "NULL"} {
  error "expected $group_count core clock roots and a fabric root, found [dict keys $root_cells]"
}

# driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# scan flops with their place and clock gate
# A flop hangs on a root either straight or through one clock gate.
set fabric_flops {}
set core_flops {}
set gate_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gate NULL
  set root_net $clock_net
  set driver [net_driver $clock_net]
  if {$driver ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
    set gate $driver
    set root_net [[$gate findITerm CLK] getNet]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set flop [list $inst $x $y $gate]
  if {$root_net eq $fab_root} {
    lappend fabric_flops $flop
  } elseif {$root_net in [dict values $core_roots]} {
    lappend core_flops $flop
  } else {
    error "[$inst getName] is clocked from [$root_net getName], not from a group root"
  }
  if {$gate ne "NULL"} {
    dict lappend gate_flops [$gate getName] $inst
  }
}
set total [expr {[llength $fabric_flops] + [llength $core_flops]}]
puts "Scan flops: $total, [llength $fabric_flops] on the fabric root, [dict size $gate_flops] clock gates"

# chain lengths, which differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# split the core flops into groups at the x quantiles
# The fabric flops stay on their root and count for group 0, so group 0 takes fewer core flops.
set core_flops [lsort -real -index 1 $core_flops]
set groups {}
set start 0
for {set group 0} {$group < $group_count} {incr group} {
  set size 0
  foreach length [lrange $lengths [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]] {
    incr size $length
  }
  if {$group == 0} {
    set size [expr {$size - [llength $fabric_flops]}]
  }
  set members [lrange $core_flops $start [expr {$start + $size - 1}]]
  dict set groups $group $members
  incr start $size
}

# move each flop, or its clock gate, onto the root of its group
# A gate whose flops fall into two groups gets a copy on the second root.
set moved 0
set copies 0
set group_of {}
dict for {group members} $groups {
  set root [dict get $core_roots $group]
  foreach flop $members {
    lassign $flop inst x y gate
    dict set group_of [$inst getName] $group
    if {$gate eq "NULL"} {
      set clock [$inst findITerm CLK]
      if {[$clock getNet] ne $root} {
        $clock disconnect
        $clock connect $root
        incr moved
      }
    }
  }
}
dict for {gate_name members} $gate_flops {
  set gate [$block findInst $gate_name]
  if {[[$gate findITerm CLK] getNet] eq $fab_root} {
    continue
  }
  set by_group {}
  foreach inst $members {
    dict lappend by_group [dict get $group_of [$inst getName]] $inst
  }
  set ordered [lsort -integer -decreasing -index 1 [lmap {group insts} $by_group {list $group [llength $insts]}]]
  set main_group [lindex $ordered 0 0]
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne [dict get $core_roots $main_group]} {
    $clock disconnect
    $clock connect [dict get $core_roots $main_group]
    incr moved
  }
  foreach item [lrange $ordered 1 end] {
    set group [lindex $item 0]
    set copy [odb::dbInst_create $block [$gate getMaster] "${gate_name}_group$group"]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [dict get $core_roots $group]
    set gated [odb::dbNet_create $block "${gate_name}_group${group}_gclk"]
    [$copy findITerm GCLK] connect $gated
    set first [lindex [dict get $by_group $group] 0]
    $copy setLocation {*}[$first getLocation]
    $copy setPlacementStatus PLACED
    foreach inst [dict get $by_group $group] {
      set flop_clock [$inst findITerm CLK]
      $flop_clock disconnect
      $flop_clock connect $gated
    }
    incr copies
  }
}
puts "Clock pins moved to another root: $moved, clock gates copied: $copies"

# group boundaries halfway between the neighbouring flops
set boundaries {}
for {set group 1} {$group < $group_count} {incr group} {
  set west [lindex [dict get $groups [expr {$group - 1}]] end 1]
  set east [lindex [dict get $groups $group] 0 1]
  lappend boundaries [expr {($west + $east) / 2.0}]
}
set core [$block getCoreArea]
set edges [concat [expr {double([$core xMin]) / $dbu}] $boundaries [expr {double([$core xMax]) / $dbu}]]
for {set group 0} {$group < $group_count} {incr group} {
  set count [llength [dict get $groups $group]]
  if {$group == 0} {
    incr count [llength $fabric_flops]
  }
  puts [format "  group %d: x %7.2f to %7.2f um, %5d flops" $group [lindex $edges $group] [lindex $edges [expr {$group + 1}]] $count]
}

# place each core root mux at the centre of its group, where the clock tree starts
# A centre that falls on an SRAM or its halo moves to the nearer side of it.
set halo [expr {round(5.5 * $dbu)}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
    lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
  } else {
    lappend merged $span
  }
}
for {set group 0} {$group < $group_count} {incr group} {
  set root_cell [$block findInst [dict get $root_cells core_root_$group]]
  set x [expr {round(([lindex $edges $group] + [lindex $edges [expr {$group + 1}]]) / 2.0 * $dbu)}]
  foreach span $merged {
    lassign $span x0 x1
    if {$x >= $x0 && $x <= $x1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - [[$root_cell getMaster] getWidth] : $x1}]
    }
  }
  $root_cell setLocation $x $y
  $root_cell setPlacementStatus PLACED
  puts [format "  core root %d at %.2f %.2f um" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# order flops along a snake through bands of the core, west to east in even bands
proc snake_order {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# cut each group's snake into its chains
# Chain 0 starts with the fabric flops, which a lockup latch joins to the core flops.
set band_height 10.0
set chains {}
for {set group 0} {$group < $group_count} {incr group} {
  set ordered [snake_order [dict get $groups $group] $band_height]
  if {$group == 0} {
    set ordered [concat [lmap flop [snake_order $fabric_flops $band_height] {linsert $flop end fabric}] $ordered]
  }
  set start 0
  for {set chain [expr {$group * $per_group}]} {$chain < ($group + 1) * $per_group} {incr chain} {
    set length [lindex $lengths $chain]
    lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }
}

# never end a chain on a synchronizer's first stage
set chains [lmap chain $chains {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $last 0] getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  set chain
}]

# net of an output pin, made if the pin drives nothing yet
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# JSON string of a name
proc quoted {name} {
  return "\"[string map {\\ \\\\ \" \\\"} $name]\""
}

# write the groups with their root cells and boundaries
# Each SDFH stage has only QN, so every chain inverts at each flop.
set handoff [open $::env(SCAN_HANDOFF) w]
puts $handoff "\{\n  \"design\": \"$::env(DESIGN_NAME)\",\n  \"inverting\": true,"
puts $handoff "  \"boundaries_um\": \[[join [lmap x $boundaries {format %.3f $x}] ", "]\],\n  \"groups\": \["
for {set group 0} {$group < $group_count} {incr group} {
  set roots [list [quoted [dict get $root_cells core_root_$group]]]
  set count [llength [dict get $groups $group]]
  if {$group == 0} {
    lappend roots [quoted [dict get $root_cells fab_root]]
    incr count [llength $fabric_flops]
  }
  set separator [expr {$group < $group_count - 1 ? "," : ""}]
  puts $handoff [format "    \{\"group\": %d, \"clock_roots\": \[%s\], \"x_min_um\": %.3f, \"x_max_um\": %.3f, \"flops\": %d\}%s" \
    $group [join $roots ", "] [lindex $edges $group] [lindex $edges [expr {$group + 1}]] $count $separator]
}
puts $handoff "  \],\n  \"chains\": \["

# stages of each group's stagger line, and its cell
set line_stages [dict create 0 0]
set line_master NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./]u_delay_(\d+)[./]} [$inst getName] -> group]} {
    dict incr line_stages $group
    set line_master [$inst getMaster]
  }
}
if {[dict size $line_stages] != $group_count || $line_master eq "NULL"} {
  error "expected stagger lines for groups 1 to [expr {$group_count - 1}], found [dict keys $line_stages]"
}

# delay line of kept cells on a net, its cells placed at a point; returns the net it drives
proc scan_delay_line {block master from_net stages name location} {
  set net $from_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $master ${name}_$stage]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${stage}_y]
    [$cell findITerm Y] connect $net
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  }
  return $net
}

# stitch each chain from its scan_in port to the input of its scan_out gate
# The scan_in of group g passes a copy of the group's stagger line beside its head, and a
# tail passes the rest of the longest line beside its scan_out gate. Every chain then takes
# data and gives it out as group 3 does, whatever the corner, and the port budgets in shift,
# which count from one register near the mean test clock, need no hold cells.
set lockups 0
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set last_group [expr {$group_count - 1}]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set group [expr {$index / $per_group}]
  set head_port [$block findBTerm "scan_in\[$index\]"]
  set tail_port [$block findBTerm "scan_out\[$index\]"]
  if {$head_port eq "NULL" || $tail_port eq "NULL"} {
    error "no scan_in or scan_out port for chain $index"
  }

  # walk the chain
  set previous_net [scan_delay_line $block $line_master [$head_port getNet] [dict get $line_stages $group] \
    scan_in_delay_$index [[lindex $chain 0 0] getLocation]]
  set previous_fabric 0
  set names {}
  foreach flop $chain {
    lassign $flop inst x y gate fabric
    set fabric [expr {$fabric eq "fabric"}]

    # Join the fabric segment to the core segment through a latch that is open while the fabric clock is low.
    if {$previous_fabric && !$fabric} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $fab_root
      set previous_net [output_net $block [$latch findITerm Q] "scan_lockup_${index}_q"]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      lappend names [$latch getName]
      incr lockups
    }

    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
    set previous_fabric $fabric
    lappend names [$inst getName]
  }

  # the tail drives the scan_out gate's tied input
  # The gate stands behind the port's buffer, and its other input is scan_mode through
  # buffers, so the tied input is found by its tie cell.
  set gate [net_driver [$tail_port getNet]]
  if {$gate ne "NULL" && [string match {scan_out_buffer_*} [$gate getName]]} {
    set gate [net_driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "NULL"} {
    error "no gate drives scan_out\[$index\]"
  }
  set previous_net [scan_delay_line $block $line_master $previous_net \
    [expr {[dict get $line_stages $last_group] - [dict get $line_stages $group]}] scan_out_delay_$index [$gate getLocation]]
  set tie_net NULL
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [net_driver [$iterm getNet]]
    if {$source ne "NULL" && [string match {TIELO*} [[$source getMaster] getName]]} {
      set tie_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $previous_net
    }
  }
  if {$tie_net eq "NULL"} {
    error "the scan_out\[$index\] gate [$gate getName] has no tied input"
  }

  # drop the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set separator [expr {$index < [llength $chains] - 1 ? "," : ""}]
  puts $handoff "    \{\"name\": \"chain_$index\", \"group\": $group, \"scan_in\": \"scan_in\[$index\]\",\
 \"scan_out\": \"scan_out\[$index\]\", \"length\": [llength $chain], \"cells\": \["
  puts $handoff "      [join [lmap name $names {quoted $name}] ",\n      "]"
  puts $handoff "    \]\}$separator"
  puts [format "  chain %2d group %d: %5d flops from %s" $index $group [llength $chain] [[lindex $chain 0 0] getName]]
}
puts $handoff "  \]\n\}"
close $handoff
puts "Lockup latches: $lockups"
global_connect
