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
# VDD and VSS bumps each stand on a 50 um pitch, offset by 25 um in x and y, in an array
# centred on the die with every 16 um pad inside it. The straps above M6 are laid in the
# phase of the VDD bumps, with VSS half a strap pitch away, so every bump lies on straps of
# its own net.
set bump_pitch 50.0
set bump_pad 16.0
set bump_step [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_x1 - $bump_pad) / $bump_step))}]
set rows [expr {int(floor(($die_y1 - $bump_pad) / $bump_step))}]
set bump_x0 [expr {($die_x1 - $columns * $bump_step) / 2}]
set bump_y0 [expr {($die_y1 - $rows * $bump_step) / 2}]
set bumps {VDD {} VSS {}}
for {set column 0} {$column <= $columns} {incr column} {
  for {set row 0} {$row <= $rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_step}]
    set y [expr {$bump_y0 + $row * $bump_step}]
    if {$column % 2 && $row % 2} {
      dict lappend bumps VDD [list $x $y]
    } elseif {!($column % 2) && !($row % 2)} {
      dict lappend bumps VSS [list $x $y]
    }
  }
}
set vdd_bump_x [expr {$bump_x0 + $bump_step}]
set vdd_bump_y [expr {$bump_y0 + $bump_step}]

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
  return [expr {$centre - $origin - $width / 2}]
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
# 20 um left the timeline SRAMs 5.5% low.
set m7_pitch 10.0
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [mesh_offset $core_x0 [expr {fmod($vdd_bump_x, $m7_pitch)}] $m7_pitch $m7_width]

# M8 mesh
# No signal routes above M7, so M8 takes the widest straps that the layer allows. Keep its
# pitch at 10 um: every added M8 strap puts V7 cuts on the M7 straps, and that small change of
# M7 blockage moved the whole placement (setup -14.4 ps at SS, hold buffers at 8.0% of area).
set m8_pitch 10.0
set m8_width 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [mesh_offset $core_y0 [expr {fmod($vdd_bump_y, $m8_pitch)}] $m8_pitch $m8_width]

# M9 mesh
# M9 is thin (0.4 ohm a square), and the south timeline SRAMs take their VDD from bumps 20 to
# 30 um away, so M9 carries nine straps of each net per bump pitch. Because 25 um is 4.5 strap
# pitches, the VSS straps stand to the VSS bumps as the VDD straps to the VDD bumps, and a pad
# covers three straps of its net. The width leaves the 1.0 um spacing of wide M9.
set m9_pitch [expr {$bump_pitch / 9}]
set m9_width 1.76
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [mesh_offset $core_x0 [expr {fmod($vdd_bump_x, $m9_pitch)}] $m9_pitch $m9_width]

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
