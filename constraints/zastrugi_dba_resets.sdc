# Asynchronous resets

# The reset pins are asynchronous and reach only the first stage of their
# synchronizers in functional mode. Bound them by one period of their domain.
set_max_delay 909 -from [get_ports core_rst_n] -ignore_clock_latency
set_max_delay 2500 -from [get_ports fab_rst_n] -ignore_clock_latency

# Cut hold at the asynchronous pins, which the synchronizers absorb.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
