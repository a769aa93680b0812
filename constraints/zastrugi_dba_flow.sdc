# Zastrugi-DBA layout constraints

set here [file dirname [info script]]
source [file join $here zastrugi_dba_func_clocks.sdc]
source [file join $here zastrugi_dba_test_clock.sdc]

# Group clocks aligned, as in capture. The repair stage after the tree times
# the shift constraints for the staggered case.
set_case_analysis 0 $stagger_select_pin

# The group roots pass either the functional clocks or the test clock, never
# both, because scan_mode is static.
set_clock_groups -logically_exclusive -group [get_clocks {core_clk fab_clk}] -group [get_clocks scan_clk]

source [file join $here zastrugi_dba_boundary.sdc]
source [file join $here zastrugi_dba_core_ports.sdc]
source [file join $here zastrugi_dba_fab_ports.sdc]
source [file join $here zastrugi_dba_crossings.sdc]

# Scan ports and the resets, which the tester drives in scan_mode. scan_mode
# and scan_en stay free so that the chains get hold repair.
set outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*] core_rst_n fab_rst_n}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_mode is static, set by the tester while every clock is stopped. Cut hold
# from it, which would otherwise ask for microseconds of delay on the select of
# the group roots and on the SRAM enables. Setup stays timed against scan_clk.
set_false_path -hold -from [get_ports scan_mode]
