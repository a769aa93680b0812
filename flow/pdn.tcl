# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
# One array of bump sites on a 50 um pitch, centred on the die with every 16 um pad inside it,
# VDD and VSS alternating like a checkerboard, so no two bumps stand closer than 50 um. Every
# column of the array holds bumps of both nets, so the M9 straps are laid a quarter pitch to
# either side of the bump columns, VDD on one side and VSS on the other, and each pad covers
# three straps of each net.
set bump_pitch 50.0
set bump_pad 16.0
set columns [expr {int(floor(($die_x1 - $bump_pad) / $bump_pitch))}]
set rows [expr {int(floor(($die_y1 - $bump_pad) / $bump_pitch))}]
set bump_x0 [expr {($die_x1 - $columns * $bump_pitch) / 2}]
set bump_y0 [expr {($die_y1 - $rows * $bump_pitch) / 2}]
set bumps {VDD {} VSS {}}
for {set column 0} {$column <= $columns} {incr column} {
  for {set row 0} {$row <= $rows} {incr row} {
    set bump [list [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]]
    dict lappend bumps [expr {($column + $row) % 2 ? "VDD" : "VSS"}] $bump
  }
}

# write the bumps as voltage sources for the drop analysis
foreach net {VDD VSS} volts [list $::env(VOLTAGE) 0.0] {
  set out [open $::env(RESULTS_DIR)/bumps_$net.csv w]
  foreach bump [dict get $bumps $net] {
    puts $out [format "%.3f,%.3f,%.1f,%s" {*}$bump $bump_pad $volts]
  }
  close $out
  puts "$net bumps: [llength [dict get $bumps $net]]"
}

# offset of the first strap whose centre falls on a given phase of the mesh pitch
proc mesh_offset {origin phase pitch width} {
  set centre [expr {$phase + $pitch * ceil(($origin + $width / 2 - $phase) / $pitch)}]
  return [expr {$centre - $origin}]
}

# core grid, whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 straps
# M5 straps come at half the platform's pitch, since the drop gathers between the rails and M6.
# M6 straps come every 5.4 um, since a timeline SRAM draws about 2 mA through the M6 and M7
# crossings over it, and with M6 every 10.8 um it sat 3.4% low.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs every 10 um
# The SRAMs draw their current through the M6 and M7 crossings over them, and one M7 pair in
# 20 um left the timeline SRAMs 5.5% low. The M7 straps keep the places on which the layout was
# closed (VDD centred at x = 4.492 + 10i um), because they stand between signal tracks: moving
# them by 0.27 um, with M8 moved by 1 um, changed the routing and cost 28 ps of setup at SS.
set m7_pitch 10.0
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [mesh_offset $core_x0 4.492 $m7_pitch $m7_width]

# M8 mesh
# No signal routes above M7, so M8 takes the widest straps that the layer allows, as densely as
# the 1.0 um spacing of wide metal lets them stand. With a bump of each net only every 70 um, the
# drop spreads across M8 to the timeline SRAMs in the die's corners: with M8 every 10 um they sat
# 2.5% (VDD) and 2.8% (VSS) low, and every 6 um 2.1% and 2.0%.
set m8_pitch 6.0
set m8_width 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [mesh_offset $core_y0 2.66 $m8_pitch $m8_width]

# M9 mesh
# M9 is thin (0.4 ohm a square) and carries the current from each bump to the M8 straps, so it
# takes nine straps of each net per bump pitch. The width leaves the 1.0 um spacing of wide M9.
set m9_pitch [expr {$bump_pitch / 9}]
set m9_width 1.76
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [mesh_offset $core_x0 [expr {fmod($bump_x0 + $m9_pitch / 4, $m9_pitch)}] $m9_pitch $m9_width]

# vias
# V6 and V8 cuts are pitched apart further than pdngen's default, which breaks the cut spacing
# of the full rule deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across the macros' horizontal M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
