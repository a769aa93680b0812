# Zastrugi-DBA scan shift

set here [file dirname [info script]]
source [file join $here zastrugi_dba_test_clock.sdc]

# Shift with staggered group clocks
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# Delay the group clocks by the stagger
set_case_analysis 1 $stagger_select_pin

source [file join $here zastrugi_dba_boundary.sdc]
source [file join $here zastrugi_dba_test_ports.sdc]

# Find the scan flops, or before scan insertion the flops that it will swap
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] == 0} {
  set scan_flops [get_cells -filter "ref_name =~ DFFHQN*" *]
}

# Cut timing to scan-flop D pins and clock-gate enables. While SE is 1 every
# scan flop takes SI and every clock gate is held open, so neither pin is
# sampled, but the scan flop keeps an unconditional check on D. Across the
# staggered groups these checks would ask for hundreds of picoseconds of hold
# delay that func setup cannot give. SE is retimed on the falling edge of the
# latest group clock and is high at every shift edge, which the gate-level
# shift simulation asserts.
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
