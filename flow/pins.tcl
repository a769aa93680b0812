# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# x extent of the instances of one macro
proc macro_span {block master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set x0 {}
  set x1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
    if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
  }
  return [list [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

# port names that match, bus bits in index order
proc ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# spread ports evenly over a stretch of one edge
proc spread {names edge from to die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$from + $step * ($index + 0.5)}]
    switch $edge {
      north { set location [list $position $die_y1]; set layer M5 }
      south { set location [list $position $die_y0]; set layer M5 }
      west { set location [list $die_x0 $position]; set layer M4 }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "  %-5s %3d pins from %7.2f to %7.2f um" $edge $count $from $to]
}

set die_box [list $die_x0 $die_y0 $die_x1 $die_y1]
set store [macro_span $block fakeram_256x128]
set timeline [macro_span $block fakeram7_128x64]
puts "Pins"

# north: reports over the intake band, local time over the sizer band
spread [ports $block {rpt_valid rpt_ready rpt_data*}] north [lindex $store 0] [lindex $store 1] $die_box
spread [ports $block {mpcp_time*}] north [lindex $store 1] [lindex $timeline 0] $die_box

# south: grants under the grant output at the foot of the timeline
spread [ports $block {gnt_valid gnt_ready gnt_data*}] south [lindex $timeline 0] [lindex $timeline 1] $die_box

# west: AHB above, clocks and resets at the middle of the spine, scan below
set height [expr {$die_y1 - $die_y0}]
set scan_top [expr {$die_y0 + 0.30 * $height}]
set clock_top [expr {$die_y0 + 0.55 * $height}]
spread [ports $block {scan_mode scan_en scan_in* scan_out*}] west $die_y0 $scan_top $die_box
spread [ports $block {core_rst_n scan_clk core_clk fab_clk fab_rst_n}] west $scan_top $clock_top $die_box
spread [ports $block {ahb_*}] west $clock_top $die_y1 $die_box

# every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}
