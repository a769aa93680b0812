# Zastrugi-DBA ECO 1 on release 1.2: the block's limits from the specification, unchanged

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 82,000
cells = 164000

[limits]
# Static drop within 3% per rail at 1.25 times peak power.
# Static drop scales linearly with current, so at the workload's own power the bar is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power from the bumps
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# The shift clock also reaches the scan-enable retiming flops in functional mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Functional interfaces; a stated figure applies to every signal of its interface, in both directions
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["mpcp_time*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports in functional mode, at their 2.0 ns budget
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Test modes: scan ports, and every other port the tester drives or strobes, against the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads at the partition boundary, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_grant_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_grant_latency_cycles"
max = 13

# Full-map sweep: 1,024 map words at SEARCH_LANES words a cycle
# (171 cycles at the planned 6 lanes; 128 at the 8 lanes set from trial synthesis)
[[goal]]
figure = "bench_sweep_cycles"
max = 128

# Outline fixed at RTL freeze: 62% starting utilization of the frozen netlist,
# die 444.528 x 112.320 um
[[goal]]
figure = "die_area_um2"
max = 49930
