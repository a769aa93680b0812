# Picture of a layout

# read the layout from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram7_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# draw macros, halos and the cell density without wires, or the signal wires of a routed layout
# Single cells are under a pixel at this width, so the density map shows where the logic stands.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set shown [expr {$routed && $layer ni {M1 M8 M9}}]
  lappend options -display_option [list Layers/$layer $shown]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option [list "Heat Maps/Placement Density" [expr {!$routed}]]
puts "Writing $::env(PICTURE_PNG)"
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
