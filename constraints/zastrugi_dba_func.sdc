# Zastrugi-DBA functional mode

set here [file dirname [info script]]
source [file join $here zastrugi_dba_func_clocks.sdc]

# The scan clock still reaches the two retiming flops of the clock block, which
# are not scanned. Both hold constants in this mode.
source [file join $here zastrugi_dba_test_clock.sdc]

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Chain heads take scan_in only while SE is 1, and SE is 0 here. The pins are
# held so that the unconditional SI check of the scan flops is not timed.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join $here zastrugi_dba_boundary.sdc]
source [file join $here zastrugi_dba_core_ports.sdc]
source [file join $here zastrugi_dba_fab_ports.sdc]
source [file join $here zastrugi_dba_crossings.sdc]
source [file join $here zastrugi_dba_status.sdc]
source [file join $here zastrugi_dba_resets.sdc]

# Scan ports keep the tester's budget against the test clock, so that none is
# left unconstrained. scan_out holds 0 here, since each is ANDed with scan_mode,
# and the inputs are held by case analysis above.
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 2000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
