# Outline from the synthesized area

read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc find_master {name} {
  global db
  foreach lib [$db getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

# sum cells and macros, by unit
# Flops are counted at the size of their scan twin, which replaces them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
array set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    incr macro_count
    continue
  }
  set area [um2 $master]
  if {[regexp {^DFFHQN(x\d+)(_ASAP7_\w+)$} [$master getName] -> size suffix]} {
    set twin [find_master SDFH$size$suffix]
    if {$twin ne "NULL"} {
      set area [um2 $twin]
    }
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(u_[^./]+)[./]} [$inst getName] -> unit]} {
    set unit top
  }
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
}

# size the strip
set utilization 0.62
set aspect 4.0
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]

# Heights step by whole rows that are also whole M4 pitches, so that macros flush with either
# edge keep their M4 pins on tracks.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_dbu [$site getHeight]
set pitch_dbu [[[$db getTech] findLayer M4] getPitch]
set height_step [expr {double($row_dbu / [gcd $row_dbu $pitch_dbu] * $pitch_dbu) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$height_step * round(sqrt($core_area / $aspect) / $height_step)}]

# keep room for the LLID store and its intake band, and for the two timeline rows and the band between them
# The width follows from the height and the area, so the rounding of the height and a taller core
# for the macros change the aspect and never the starting utilization.
set store_master [find_master fakeram_256x128]
set timeline_master [find_master fakeram7_128x64]
set store_macro_width [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]
set timeline_macro_width [expr {double([$timeline_master getWidth]) / $dbu}]
set timeline_height [expr {double([$timeline_master getHeight]) / $dbu}]

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set least_band 10.0
set least_height [expr {max($store_height, 2 * $timeline_height + $halo_y) + $halo_y + $least_band}]
if {$core_height < $least_height} {
  puts [format "A core of %.1f um is too low for the macros; using %.1f um" $core_height $least_height]
  set core_height [expr {$height_step * ceil($least_height / $height_step)}]
}
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]

# keep the outline that was fixed at RTL freeze
# Later RTL changes move the area a little, and the outline must not follow them.
if {[info exists ::env(FLOORPLAN_CORE)] && $::env(FLOORPLAN_CORE) ne ""} {
  puts [format "Outline from this netlist's area %.3f x %.3f um, kept at the frozen %s um" $core_width $core_height $::env(FLOORPLAN_CORE)]
  lassign $::env(FLOORPLAN_CORE) core_width core_height
}

# margin between die and core: one height step on every side
set margin $height_step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# region widths, west to east
# Each logic region gets the share of free width that its units' area asks for.
proc units_area {patterns} {
  global unit_area
  set total 0.0
  foreach unit [array names unit_area] {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        set total [expr {$total + $unit_area($unit)}]
        break
      }
    }
  }
  return $total
}
set west_units {u_ahb* u_cdc* u_clock*}
set intake_units {u_intake*}
set timeline_units {u_timeline* u_grant*}
set west_area [units_area $west_units]
set intake_area [units_area $intake_units]
set timeline_area [units_area $timeline_units]
set other_area [expr {$cell_area - $west_area - $intake_area - $timeline_area}]

set store_channel 12.0
set store_width [expr {8 * $store_macro_width + 3 * $store_channel}]
set free_width [expr {$core_width - $store_width}]

# area that the timeline pairs and their halos take from the rows
set timeline_blocked [expr {8 * (2 * $timeline_macro_width + 2 * $halo_x) * ($timeline_height + $halo_y)}]

# cells that the band over the LLID store takes
set intake_band [expr {$store_width * ($core_height - $store_height - $halo_y)}]
set density [expr {$cell_area / ($free_width * $core_height - $timeline_blocked + $intake_band)}]
set intake_spill [expr {max(0.0, $intake_area - $density * $intake_band)}]

# share out the free width at one cell density, after the halos and the timeline pairs
# The west band has a halo on its east side, the sizer band on both, and the timeline region
# on its west side.
set needs [dict create west $west_area sizer [expr {$other_area + $intake_spill}] timeline $timeline_area]
set fixed [dict create west $halo_x sizer [expr {2 * $halo_x}] timeline [expr {$halo_x + $timeline_blocked / $core_height}]]
set total_need 0.0
set total_fixed 0.0
dict for {region need} $needs {
  set total_need [expr {$total_need + $need}]
  set total_fixed [expr {$total_fixed + [dict get $fixed $region]}]
}
set band_density [expr {$total_need / ($core_height * ($free_width - $total_fixed))}]
set least_width [expr {2 * $halo_x + $least_band}]
set widths {}
dict for {region need} $needs {
  dict set widths $region [expr {[dict get $fixed $region] + $need / ($band_density * $core_height)}]
}

# give the west band its least width at the cost of the sizer band
set west_width [expr {max($least_width, [dict get $widths west])}]
set timeline_width [dict get $widths timeline]
set sizer_width [expr {$free_width - $west_width - $timeline_width}]
if {$sizer_width < $least_width} {
  puts [format "Warning: the sizer band is only %.1f um wide" $sizer_width]
}

# report
puts [format "Cells %.0f um2 (scan flops counted), macros %d of %.0f um2" $cell_area $macro_count $macro_area]
foreach unit [lsort [array names unit_area]] {
  puts [format "  %-16s %9.1f um2" $unit $unit_area($unit)]
}
puts [format "Core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts [format "Aspect %.2f to 1" [expr {$core_width / $core_height}]]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Utilization of cells and macros over the core %.1f%%" [expr {100.0 * $start_utilization}]]
puts [format "Cell density in the free area %.2f" $density]
puts [format "West band %.1f um, LLID store %.1f um, sizer band %.1f um, timeline %.1f um" \
  $west_width $store_width $sizer_width $timeline_width]
puts [format "Intake band %.1f um high holds %.0f of %.0f um2 of intake cells" \
  [expr {$core_height - $store_height - $halo_y}] [expr {$intake_area - $intake_spill}] $intake_area]

# write the outline for the flow
set out [open $::env(WORK_HOME)/outline.mk w]
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]"
puts $out "export FLOORPLAN_UTILIZATION = [format %.4f $start_utilization]"
puts $out "export FLOORPLAN_WEST_BAND = [format %.3f $west_width]"
puts $out "export FLOORPLAN_STORE_CHANNEL = [format %.3f $store_channel]"
puts $out "export FLOORPLAN_TIMELINE_WIDTH = [format %.3f $timeline_width]"
close $out
