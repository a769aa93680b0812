# Core status into the fabric

# The core's init_done and quiet reach the fabric through separate synchronizers.
# The core changes the pair one bit at a time, at least one core_clk period
# (909 ps) apart. With both paths under 700 ps, a later change cannot reach its
# synchronizer before an earlier one, even with 200 ps of clock skew between
# the launching or the capturing flops, so the fabric sees the pair change in
# the core's order. Like the reset bounds, this stands in the functional mode
# only: the layout constraints leave it out, since both paths take about 100 ps.
set_max_delay 700 -from [get_clocks core_clk] \
  -to [get_pins {u_cdc.u_ready_sync.u_stage1/D u_cdc.u_quiet_sync.u_stage1/D}] -ignore_clock_latency
