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
# VDD bumps stand at 25 + 50i um in x and y, VSS bumps at 50i um, both on a 50 um pitch.
# The M9 and M8 straps repeat every 10 um with VDD on 5 um and VSS on 0 um, so every bump
# lies on straps of its own net.
set bump_pitch 50.0
set bump_pad 16.0
set mesh_pitch 10.0
set mesh_width 1.6
set bumps {VDD {} VSS {}}
for {set x 0.0} {$x <= $die_x1} {set x [expr {$x + $bump_pitch / 2}]} {
  for {set y 0.0} {$y <= $die_y1} {set y [expr {$y + $bump_pitch / 2}]} {
    if {$x < $bump_pitch / 2 || $y < $bump_pitch / 2 || $x > $die_x1 - $mesh_width || $y > $die_y1 - $mesh_width} {
      continue
    }
    set odd_x [expr {round($x / ($bump_pitch / 2)) % 2}]
    set odd_y [expr {round($y / ($bump_pitch / 2)) % 2}]
    if {$odd_x && $odd_y} {
      dict lappend bumps VDD [list $x $y]
    } elseif {!$odd_x && !$odd_y} {
      dict lappend bumps VSS [list $x $y]
    }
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
  return [expr {$centre - $origin - $width / 2}]
}

# core grid, whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 straps
# M5 straps come at half the platform's pitch: on this grid the drop gathers between the rails and M6.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# sparse M7 under every second M9 pair, leaving most of M7 to signals
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$mesh_pitch / 2 - $m7_width}] \
  -pitch [expr {2 * $mesh_pitch}] -offset [mesh_offset $core_x0 5.0 [expr {2 * $mesh_pitch}] $m7_width]

# M8 and M9 meshes
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $core_y0 5.0 $mesh_pitch $mesh_width]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $core_x0 5.0 $mesh_pitch $mesh_width]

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
