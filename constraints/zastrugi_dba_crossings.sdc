# Fabric and core crossings

# The configuration handshake (request, acknowledge, core_ready and quiet) crosses
# through two-stage synchronizers. The held address, data and read data are
# taken only after the synchronized handshake, two destination cycles later.
# Every path between the clocks is bounded by one destination period without
# clock latency, so the held words settle before the handshake qualifies them.
set_max_delay 909 -from [get_clocks fab_clk] -to [get_clocks core_clk] -ignore_clock_latency
set_max_delay 2500 -from [get_clocks core_clk] -to [get_clocks fab_clk] -ignore_clock_latency

# The core's init_done and quiet reach the fabric through separate synchronizers.
# The core changes the pair one bit at a time, at least one core_clk period
# (909 ps) apart (design specification, Initialization and quiet period). With
# both paths under 700 ps, a later change cannot reach its synchronizer before
# an earlier one, even with 200 ps of clock skew between the launching or the
# capturing flops, so the fabric sees the pair change in the core's order.
set_max_delay 700 -from [get_clocks core_clk] \
  -to [get_pins {u_cfg_cdc.u_ready_sync.u_stage1/D u_cfg_cdc.u_quiet_sync.u_stage1/D}] -ignore_clock_latency

# Cut hold between the asynchronous clocks, which the synchronizers absorb.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
