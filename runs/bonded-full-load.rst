Full load with bonded LLIDs: the search start
=============================================

The workload run had left bonded LLIDs out. With the modes 0, 0, 1, 2, 3, 3,
4 and 5 for LLIDs 8n to 8n + 7 the frozen RTL failed it::

  FIGURE grant_interval_cycles 24.362
  ERROR workload: mean grant interval 24.362 cycles is over 4.0

A trace of the timeline's searches gave these windows per search, by mode:

==========  ========  ============  =============
Mode        Searches  Mean windows  Most windows
==========  ========  ============  =============
0 (10G)     512       40.8          77
1, 2        512       3.0           3
3           512       7.7           76
4 (either)  256       40.9          77
5 (bonded)  256       40.9          77
==========  ========  ============  =============

(Three windows are the two speculative reads of a first-window fit.) A bonded
grant starts at the later channel's first free quantum and leaves a gap on the
other channel. Shorter grants fill that gap, and its leftover, shorter than
any request, holds the first-free pointer there until it expires. Either and
bonded requests started at the first-free pointers. So did every 10G request,
because the latest class-0 entry mostly held a 25G or 50G grant of 45 to 47
TQ, which a 14 TQ request cannot use. Each of these searches swept the whole
booked span.

Fix: each class keeps a second entry, that of its shortest request, and the
start on each channel is registered for the head request. Either and bonded
requests start from both channels' starts once the request has waited three
edges at the head. The rule is in the design specification, section Start of
a search. The trace then gave at most one window of fit for every mode, and
the sign-off bench passed all 11 runs::

  PASS  bench        16 of 16 items passed, 35 s
  figures: bench_grant_interval_cycles=4 bench_grant_latency_cycles=13 bench_sweep_cycles=128

The interval is 4.000 cycles with seeds 1 to 6.

Synthesis and placement (``make place``) were run on the new RTL and on the
frozen RTL, each in its own build folder:

===============================  ==============  ==============
Figure                           Frozen RTL      New start
===============================  ==============  ==============
Synthesized cells                81,193          85,043
u_timeline cells                 57,539          61,301
Core (um)                        440.2 x 108.0   441.1 x 110.2
Placed setup WNS at SS           -8.8 ps         -25.3 ps
Placed setup TNS at SS           -8.8 ps         -61.1 ps
Worst u_timeline endpoint        +19.2 ps        +14.0 ps
Read flags and SRAM addresses    +35.5 ps        +53.6 ps
New start registers              n/a             +63.6 ps
===============================  ==============  ==============

The worst paths are still the elapsed-time subtraction of the intake, whose
RTL did not change::

  u_intake.s4_elapsed[0]$_DFFE_PP_/D   852.64  877.99  -25.35 (VIOLATED)
  u_intake.s4_elapsed[8]$_DFFE_PP_/D   852.11  864.62  -12.51 (VIOLATED)
  u_intake.s4_elapsed[1]$_DFFE_PP_/D   853.96  865.55  -11.59 (VIOLATED)

The larger netlist widens the outline, and the path's wire across the strip
took a 112 ps inverter there. The worst u_timeline endpoints are the combine's
lane-stage registers as before (``stage_crossing_offset``). The paths from the
start selection to the first read's flags and the SRAM addresses gained slack,
because the length compares now lie before the head start registers, and the
new registers (head starts, shortest entries, either and bonded starts) keep
at least 63 ps.

Not checked: the clock tree, routing and sign-off timing of the new RTL, the
mutant and coverage runs, and the bumps file against the wider outline. The
change has not had a design review of its own. With two bonded LLIDs in
eight, a model of the start rule (not the RTL) gives about 4.2 cycles.
