# Wire values by layer

source $::env(PLATFORM_DIR)/setRC.tcl

# give the power layers a resistance
# The platform leaves M8 and M9 at zero, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.1e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.1e-01

# price clock wires on M5
# The platform's clock estimate is about 51 ohm/um, where M5 has about 19.
set_wire_rc -clock -layer M5
