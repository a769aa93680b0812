# Every port against scan_clk

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
