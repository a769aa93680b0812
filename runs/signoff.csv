name,figure,value
zastrugi_dba-func,bench_grant_interval_cycles,4
zastrugi_dba-func,bench_grant_latency_cycles,13
zastrugi_dba-func,bench_load_end_ns,71929
zastrugi_dba-func,bench_load_start_ns,64635.1
zastrugi_dba-func,bench_shift_window_end_ns,7345
zastrugi_dba-func,bench_shift_window_start_ns,6845
zastrugi_dba-func,bench_sweep_cycles,128
zastrugi_dba-func,cell_area_um2,14938.3
zastrugi_dba-func,core_area_um2,47542.5
zastrugi_dba-func,die_area_um2,49929.4
zastrugi_dba-func,excepted_endpoints,17363
zastrugi_dba-func,exceptions,19
zastrugi_dba-func,hold_slack_ns,0.008802
zastrugi_dba-func,max_delays_ns,4.109
zastrugi_dba-func,period_ns,0.909
zastrugi_dba-func,power_mw,171.768
zastrugi_dba-func,setup_slack_ns,0.023383
zastrugi_dba-func,synth_cells,85472
zastrugi_dba-func,timed_endpoints,121023
zastrugi_dba-func,wire_length_um,1.24996e+06
zastrugi_dba-shift,bench_grant_interval_cycles,4
zastrugi_dba-shift,bench_grant_latency_cycles,13
zastrugi_dba-shift,bench_load_end_ns,71929
zastrugi_dba-shift,bench_load_start_ns,64635.1
zastrugi_dba-shift,bench_shift_window_end_ns,7345
zastrugi_dba-shift,bench_shift_window_start_ns,6845
zastrugi_dba-shift,bench_sweep_cycles,128
zastrugi_dba-shift,cell_area_um2,14938.3
zastrugi_dba-shift,core_area_um2,47542.5
zastrugi_dba-shift,die_area_um2,49929.4
zastrugi_dba-shift,excepted_endpoints,17363
zastrugi_dba-shift,exceptions,19
zastrugi_dba-shift,hold_slack_ns,0.008802
zastrugi_dba-shift,max_delays_ns,4.109
zastrugi_dba-shift,period_ns,0.909
zastrugi_dba-shift,power_mw,33.9971
zastrugi_dba-shift,setup_slack_ns,0.023383
zastrugi_dba-shift,synth_cells,85472
zastrugi_dba-shift,timed_endpoints,121023
zastrugi_dba-shift,wire_length_um,1.24996e+06
