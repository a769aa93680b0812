# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]

# find the SRAMs by master and path
# Names from the netlist keep the escaped brackets of their generate blocks.
set store {}
set timeline {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {u_intake.*g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    dict set store $bank $inst
  } elseif {$master eq "fakeram7_128x64" && [regexp {u_timeline\.g_\w+\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} $name -> channel bank]} {
    dict set timeline $channel,$bank $inst
  }
}
if {[dict size $store] != 8 || [dict size $timeline] != 16} {
  error "expected 8 LLID store and 16 timeline SRAMs, found [dict size $store] and [dict size $timeline]"
}

# place one macro by its lower left corner in microns
# The x position goes onto the site grid and y onto a multiple of the M4 pitch, so the
# pins on the macro's edge meet M4 tracks.
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site_dbu 54
  set pitch_dbu 48
  set x_dbu [expr {$site_dbu * round($x * $dbu / $site_dbu)}]
  set y_dbu [expr {$pitch_dbu * round($y * $dbu / $pitch_dbu)}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  puts [format "  %-52s %-3s at %8.3f %8.3f" [$inst getName] $orient [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]]
}

set store_master [[dict get $store 0] getMaster]
set store_width [expr {double([$store_master getWidth]) / $dbu}]
set timeline_master [[dict get $timeline 0,0] getMaster]
set timeline_width [expr {double([$timeline_master getWidth]) / $dbu}]
set timeline_height [expr {double([$timeline_master getHeight]) / $dbu}]
# Macros that stand side by side keep at least 0.1 um between them, because their M4
# obstructions broke the spacing rules at the 0.02 um that the site grid left.
set side_gap 0.1
set abut_width [expr {$site_width * ceil(($store_width + $side_gap) / $site_width)}]

# LLID store: back-to-back pairs on the south edge, pins facing the channels between pairs
# An even bank faces west (R0) and the odd bank beside it faces east (MY).
puts "LLID store"
set x [expr {$core_x0 + $::env(FLOORPLAN_WEST_BAND)}]
for {set pair 0} {$pair < 4} {incr pair} {
  place_sram [dict get $store [expr {2 * $pair}]] $x $core_y0 R0
  place_sram [dict get $store [expr {2 * $pair + 1}]] [expr {$x + $abut_width}] $core_y0 MY
  set x [expr {$x + 2 * $abut_width + $::env(FLOORPLAN_STORE_CHANNEL)}]
}

# timeline: two rows of eight, channel 0 on the north edge and channel 1 on the south edge
# Bank b of channel 0 stands directly above bank b of channel 1, so the lanes, rotators and
# write-back logic lie in the band between the rows. Banks pair back to back as in the LLID
# store, and each pair's pins face a channel. Rows block M2 to M4 over only 43 um of the
# height at any x, and none at the channel between banks 3 and 4, where the rotation crosses
# from one half of the banks to the other.
puts "Timeline"
set abut_width [expr {$site_width * ceil(($timeline_width + $side_gap) / $site_width)}]
set row_x0 [expr {$core_x1 - $::env(FLOORPLAN_TIMELINE_WIDTH) + $::env(MACRO_ROWS_HALO_X)}]
# The two end gaps, where one SRAM's pins face the sizer band or the core edge, take 0.6 of a
# channel each, which keeps them over 10 um.
set end_share 0.6
set channel_width [expr {($core_x1 - $row_x0 - 4 * ($abut_width + $timeline_width)) / (3 + 2 * $end_share)}]
set row_y [dict create 0 [expr {$core_y1 - $timeline_height}] 1 $core_y0]
set x [expr {$row_x0 + $end_share * $channel_width}]
for {set pair 0} {$pair < 4} {incr pair} {
  foreach channel {0 1} {
    place_sram [dict get $timeline $channel,[expr {2 * $pair}]] $x [dict get $row_y $channel] R0
    place_sram [dict get $timeline $channel,[expr {2 * $pair + 1}]] [expr {$x + $abut_width}] [dict get $row_y $channel] MY
  }
  set x [expr {$x + $abut_width + $timeline_width + $channel_width}]
}
puts [format "  pin channels %.2f um" $channel_width]

# soft blockages in narrow channels
# Gaps under 10 um between macros, or between a macro and the core edge, take no logic from the
# global placer, though repair may still use them. Gaps under a site count as abutment.
proc narrow_gaps {boxes core_box least narrow} {
  lassign $core_box cx0 cy0 cx1 cy1
  set gaps {}
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    set east $cx1
    set west $cx0
    set north $cy1
    set south $cy0
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      set rows_overlap [expr {min($ay1, $by1) > max($ay0, $by0)}]
      set columns_overlap [expr {min($ax1, $bx1) > max($ax0, $bx0)}]
      if {$rows_overlap && $bx0 >= $ax1} { set east [expr {min($east, $bx0)}] }
      if {$rows_overlap && $bx1 <= $ax0} { set west [expr {max($west, $bx1)}] }
      if {$columns_overlap && $by0 >= $ay1} { set north [expr {min($north, $by0)}] }
      if {$columns_overlap && $by1 <= $ay0} { set south [expr {max($south, $by1)}] }
    }
    set candidates [list \
      [list $ax1 $ay0 $east $ay1 [expr {$east - $ax1}]] \
      [list $ax0 $ay1 $ax1 $north [expr {$north - $ay1}]]]
    if {$west == $cx0} { lappend candidates [list $cx0 $ay0 $ax0 $ay1 [expr {$ax0 - $cx0}]] }
    if {$south == $cy0} { lappend candidates [list $ax0 $cy0 $ax1 $ay0 [expr {$ay0 - $cy0}]] }
    foreach gap $candidates {
      if {[lindex $gap 4] >= $least && [lindex $gap 4] < $narrow} {
        lappend gaps [lrange $gap 0 3]
      }
    }
  }
  return $gaps
}

set boxes {}
foreach inst [concat [dict values $store] [dict values $timeline]] {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set gaps [narrow_gaps $boxes $core_box [expr {round($site_width * $dbu)}] [expr {round(10.0 * $dbu)}]]
foreach gap $gaps {
  set blockage [odb::dbBlockage_create $block {*}$gap]
  $blockage setSoft
}
puts "Soft blockages in narrow channels: [llength $gaps]"

# keep the pin channels of the LLID store for routing
# The SRAM pins face these channels, and the wires of both facing macros need all of it.
set hard 0
set store_boxes [lsort -integer -index 0 [lrange $boxes 0 7]]
for {set pair 0} {$pair < 3} {incr pair} {
  set left [lindex $store_boxes [expr {2 * $pair + 1}]]
  set right [lindex $store_boxes [expr {2 * $pair + 2}]]
  odb::dbBlockage_create $block [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]
  incr hard
}
puts "Placement blockages in LLID store pin channels: $hard"

# fences for the sizer and the grant output
# Left free, the global placer took the sizer into the west band, 190 um from the timeline,
# and the grant output with it, 400 um from its pins. The sizer gets a strip of the sizer
# band beside the LLID store, and the grant output a strip along the foot of the band
# between the timeline rows, over its pins.
proc unit_area {block pattern} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp $pattern [$inst getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lappend insts $inst
    }
  }
  return [list $area $insts]
}

proc fence {block name box insts {type INCLUSIVE}} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "  %-12s %5d cells in %.2f %.2f %.2f %.2f" $name [llength $insts] {*}$box]
}

# The strips take the units' cells at a density of 0.5, which leaves room for repair.
set fence_density 0.5
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
puts "Fences"
set store_x1 [tcl::mathfunc::max {*}[lmap box [lrange $boxes 0 7] {expr {double([lindex $box 2]) / $dbu}}]]
lassign [unit_area $block {^u_sizer[./]}] area insts
set x0 [expr {$store_x1 + $::env(MACRO_ROWS_HALO_X)}]
set width [expr {$site_width * ceil($area / $fence_density / ($core_y1 - $core_y0) / $site_width)}]
fence $block sizer [list $x0 $core_y0 [expr {$x0 + $width}] $core_y1] $insts

lassign [unit_area $block {^u_grant_out[./]}] area insts
set x0 [expr {$row_x0 + $end_share * $channel_width}]
set x1 [expr {$core_x1 - $end_share * $channel_width}]
set y0 [expr {$core_y0 + $row_height * ceil(($timeline_height + $::env(MACRO_ROWS_HALO_Y)) / $row_height)}]
set height [expr {$row_height * ceil($area / $fence_density / ($x1 - $x0) / $row_height)}]
fence $block grant_out [list $x0 $y0 $x1 [expr {$y0 + $height}]] $insts
