# Fabric and core crossings

# The configuration handshake (request, acknowledge, core_ready and quiet) crosses
# through two-stage synchronizers. The held address, data and read data are
# taken only after the synchronized handshake, two destination cycles later.
# Every path between the clocks is bounded by one destination period without
# clock latency, so the held words settle before the handshake qualifies them.
set_max_delay 909 -from [get_clocks fab_clk] -to [get_clocks core_clk] -ignore_clock_latency
set_max_delay 2500 -from [get_clocks core_clk] -to [get_clocks fab_clk] -ignore_clock_latency

# Cut hold between the asynchronous clocks, which the synchronizers absorb.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
