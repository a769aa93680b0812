# Read-back of the hand-off views at one corner

set folder $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)

# cells of the corner, then the block's own model
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_liberty $folder/${design}_$corner.lib
read_lef $folder/$design.lef

# netlist and parasitics
read_verilog $folder/$design.v
link_design $design
foreach spef [glob $folder/${design}_*.spef] {
  read_spef $spef
}

# compare the ports of the views
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set master [[ord::get_db] findMaster $design]
set abstract_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract_pins [$mterm getName]
  }
}
set abstract_pins [lsort $abstract_pins]
set model_pins [lsort [lmap pin [get_lib_pins -quiet */$design/*] {get_name $pin}]]
puts "netlist: [llength [get_cells *]] cells, [llength $ports] ports"
puts "abstract: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength $abstract_pins] signal pins"
puts "timing model $corner: [llength $model_pins] pins"
if {$abstract_pins ne $ports} {
  error "the abstract's signal pins differ from the netlist's ports"
}
if {$model_pins ne $ports} {
  error "the $corner timing model's pins differ from the netlist's ports"
}
