# Report, MPCP time and grant ports on core_clk

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# report interface
set_input_delay {*}$outside -max 410 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$outside -max 410 [get_ports rpt_ready]
set_output_delay {*}$outside -min 0 [get_ports rpt_ready]

# local time
set_input_delay {*}$outside -max 320 [get_ports {mpcp_time[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mpcp_time[*]}]

# grant interface
set_input_delay {*}$outside -max 380 [get_ports gnt_ready]
set_input_delay {*}$outside -min 0 [get_ports gnt_ready]
set_output_delay {*}$outside -max 380 [get_ports {gnt_valid gnt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {gnt_valid gnt_data[*]}]
