# Zastrugi-DBA scan capture

set here [file dirname [info script]]
source [file join $here zastrugi_dba_test_clock.sdc]

# Capture on aligned group clocks
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Align the group clocks for capture
set_case_analysis 0 $stagger_select_pin

source [file join $here zastrugi_dba_boundary.sdc]
source [file join $here zastrugi_dba_test_ports.sdc]
