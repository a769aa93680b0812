# Scan clock

create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Stagger select, the output of the second retiming flop in the clock block
set stagger_select_pin [get_pins u_clock_reset.u_stagger_retime/QN]
