# Timing at global route

set ::env(TIMING_DB) 5_1_grt.odb
set ::env(TIMING_SDC) 5_1_grt.sdc
set ::env(TIMING_PARASITICS) global_routing
source [file join [file dirname [info script]] report_timing.tcl]
