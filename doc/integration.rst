==============================
Zastrugi-DBA integration notes
==============================

``zastrugi_dba`` is the upstream grant scheduler of one PON port, hardened as a
single block in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). The
die is a 4:1 strip of 444.528 x 112.320 um that sits between the MPCP receive
block to the north and the GATE generator to the south. Reports and the MPCP
local time enter on the north edge, grants leave on the south edge, and the
AHB-Lite slave, the clocks, the resets and the scan ports are on the west
edge. The east edge has no pin. What the ports and registers do is given in
the Zastrugi-DBA interface specification. You get the block as GDS, a LEF
abstract, SS and FF timing models, netlists, SPEF and the constraints of each
mode, which ``make handoff`` builds as described in the guide Hand-off views
of zastrugi_dba.

Release 1.3 (commit 3096b68, layout b45) passes the whole sign-off with the
release bars (SIGNOFF PASS) in the functional and in the shift variant, also
when ``make signoff`` rebuilds it from a clean checkout. The README
lists what stays open against the plan's own targets. Figures marked as
release 1.3 come from its sign-off runs and the project's checks of its
layout, as the run record "Release 1.3" gives them.

Pins and budgets
================

Signal pins are on M5 on the north and south edges and on M4 on the west edge.
Each group of ports is spread evenly over its stretch of the edge, from west to
east or from south to north, with bus bits in index order. The table gives the
stretches of the current floorplan (run record Floorplan regions of the
current netlist), measured from the south-west corner of the die. The LEF
abstract of the hand-off gives the exact pin shapes.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 20 20

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Stretch (um)
     - Over
   * - North
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[127:0]``
     - 130
     - x 24.14 to 194.81
     - band over the LLID store
   * - North
     - ``mpcp_time[31:0]``
     - 32
     - x 194.81 to 238.14
     - sizer band
   * - South
     - ``gnt_valid``, ``gnt_ready``, ``gnt_data[127:0]``
     - 130
     - x 238.14 to 430.68
     - grant output, under the south row of timeline SRAMs
   * - West
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - y 0 to 33.70
     - west band
   * - West
     - ``core_rst_n``, ``scan_clk``, ``core_clk``, ``fab_clk``, ``fab_rst_n``
     - 5
     - y 33.70 to 61.78
     - clock entry
   * - West
     - ``ahb_*`` in name order
     - 90
     - y 61.78 to 112.32
     - AHB slave and crossing
   * - East
     - none
     - 0
     -
     -

A budget is the delay allowed outside the block, counted from the mean clock
arrival at the block's own registers. The maximum is the setup budget. The
minimum of 0 ps means that an input must not change before the clock edge
reaches those registers, and that the receiver of an output may need no hold
time after that edge. Each input, the clocks included, was timed as driven by
a ``BUFx4_ASAP7_75t_R``, and each output with a 10 fF load, in all modes.

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 40 8 14 19 19

   * - Ports
     - Dir
     - Clock
     - Maximum (ps)
     - Minimum (ps)
   * - ``rpt_valid``, ``rpt_data``
     - in
     - ``core_clk``
     - 410
     - 0
   * - ``rpt_ready``
     - out
     - ``core_clk``
     - 410
     - 0
   * - ``mpcp_time``
     - in
     - ``core_clk``
     - 320
     - 0
   * - ``gnt_ready``
     - in
     - ``core_clk``
     - 380
     - 0
   * - ``gnt_valid``, ``gnt_data``
     - out
     - ``core_clk``
     - 380
     - 0
   * - AHB-Lite inputs
     - in
     - ``fab_clk``
     - 1,000
     - 0
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - ``fab_clk``
     - 1,000
     - 0
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - ``scan_clk``
     - 2,000
     - 0
   * - ``scan_out``
     - out
     - ``scan_clk``
     - 2,000
     - 0
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - asynchronous
     -
     -

In shift and capture all ports, the resets included, are held to 2,000 ps
against ``scan_clk``, with a minimum of 0 ps. In functional mode ``scan_in``
is held at 0 by case analysis and ``scan_out`` is 0, because each tail is
ANDed with ``scan_mode``. The reset pins are asynchronous in functional mode,
and the block bounds its own path from each pin to its synchronizer by one
period of the reset's clock.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Drives
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 27 ps, 8 ps
     - the core units and the 24 SRAMs, through four group roots
   * - ``fab_clk``
     - 2,500 ps (400 MHz)
     - 75 ps, 8 ps
     - AHB slave and the fabric half of the configuration crossing
   * - ``scan_clk``
     - 5,000 ps (200 MHz)
     - 150 ps, 8 ps
     - the scan flops in shift and capture, and the two retiming flops of the
       clock control in all modes

``fab_clk`` is asynchronous to ``core_clk``. Each path between them is bounded
by one period of the destination clock without clock latency, and hold is cut,
because the handshake passes two-stage synchronizers and the held words are
taken only after it. ``scan_clk`` is still defined in functional mode, because
it clocks the retiming flops, which then hold constants. You can stop it in
functional operation.

The modes are set by ``scan_mode``, ``scan_en`` and the stagger select, the
output of the second retiming flop (``u_clock_reset.u_stagger_retime/QN``).
The hand-off gives one constraint file for each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 16 46

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Stagger select
     - Set up in its constraints
   * - func
     - 0
     - 0
     - not set
     - ``core_clk``, ``fab_clk`` and ``scan_clk``, ``scan_in`` held at 0
   * - shift
     - 1
     - 1
     - 1
     - ``scan_clk`` alone, group clocks staggered, timing to scan-flop D pins
       and clock-gate enables cut
   * - capture
     - 1
     - 0
     - 0
     - ``scan_clk`` alone, group clocks aligned

The cut in shift has a written reason in the constraints. While SE is 1 the
scan flops take SI and the clock gates are held open, but the kit's scan flop
keeps an unconditional check on D, which would ask for hold delay across the
staggered groups. The gate-level shift simulation asserts that SE is high at
every shift edge. The constraint files source the port budget procedures of
the sign-off installation, so the tool that reads them needs that file too
(see the hand-off guide, section Constraints).

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the pins.
Each passes a two-stage synchronizer into its own domain, for assertion and
release alike, and is then used as a synchronous reset. You therefore do not
need to synchronize them. In ``scan_mode`` the pins bypass the synchronizers,
so that the tester drives the resets directly.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``core_rst_n``
     - 8 cycles of ``core_clk``
     - Returns each core register to its reset value and drops the reports
       and grants inside the block, those waiting in the output FIFO
       included. After the release the core clears both maps and all LLID
       entries in 256 cycles, during which ``rpt_ready`` and ``gnt_valid`` are 0
       and each AHB access but FAB_STATUS ends with ERROR. ``rpt_ready`` then
       stays 0 for a quiet period until ``mpcp_time`` has advanced 65,536 TQ
       (about 1.05 ms). The fabric side keeps running.
   * - ``fab_rst_n``
     - 8 cycles of ``fab_clk``
     - Returns the AHB slave and the fabric half of the crossing to reset. The
       core keeps scheduling with the configuration it holds. A transfer that
       had already reached the core is completed there once. The bus must stay
       idle for three ``fab_clk`` cycles after the pin rises.

Both clocks must run during either reset. The minimum lengths and the
reasons for them are given in the Zastrugi-DBA design specification, sections
Resets and Minimum reset length, and the behaviour at the ports in the
Zastrugi-DBA interface specification, section Reset behaviour at the ports.
After a core reset all LLIDs are disabled. AHB accesses are served during the
quiet period, so you can write the configuration again then.

Scan test
=========

Every functional flop is a scan flop (SDFH). The 16 chains have equal lengths
within one flop and form four groups of four. Chain i runs from ``scan_in[i]``
to ``scan_out[i]``, and chains 4g to 4g + 3 form group g. The groups split the
flops into four equal parts by x, group 0 in the west. Each SDFH stage has only
an inverted output, so the data inverts at each flop of a chain. The chain and
group definitions change with each layout, and the hand-off's
``zastrugi_dba_scan_chains.json`` gives them for the delivered one.

The SRAMs are not scanned. In ``scan_mode`` their clocks are stopped, their
chip enables are held low, and each SRAM wrapper drives its read data output
with its own write data input, so capture observes the logic on both sides of
the SRAMs. The logic that drives only the SRAM addresses and enables is not
observed. The two retiming flops of the clock control are not scanned either.

The fabric flops lie in group 0 and form the head of chain 0. A lockup latch
(``scan_lockup_0``, a DLLx1 that is open while the fabric root clock is low)
joins them to the core flops of the chain. In ``scan_mode`` both segments run
on group 0's test clock, but through different trees, and the latch holds the
last fabric bit for half a cycle so that the skew between the trees cannot
cause a hold race.

Set the block up for test as follows:

#. Stop the clocks, set ``scan_mode`` to 1 and keep it there through the test.
#. Hold ``core_rst_n`` and ``fab_rst_n`` high, so that the synchronous resets
   stay released.
#. Drive ``scan_clk`` at 200 MHz (5.0 ns) and each input within 2.0 ns of
   its rising edge. ``core_clk`` and ``fab_clk`` are not used.
#. Give ``scan_clk`` two cycles with ``scan_en`` low before the first load.
   The two retiming flops of the scan enable have no reset, and these cycles
   set the retimed enable and the stagger select to 0.

``scan_en`` is retimed inside the block. A non-scan flop takes it on the
falling edge of ``scan_clk`` behind the longest stagger delay line and drives
the SE pins. A second flop on the same edge takes ``scan_en`` ANDed with
``scan_mode`` and gives the stagger select. Both change while all copies of
``scan_clk`` are low, and a change of ``scan_en`` takes effect at the next
rising edge. With the stagger select at 1 the test clock of group g is
``scan_clk`` delayed through 4g HB4xp67 cells, about 250 ps a step at the
typical corner. With the select at 0 all four groups are clocked
on aligned edges.

A pattern runs in this order:

#. Load with ``scan_en`` at 1. Each group shifts on its own staggered edge,
   group 3 about 750 ps (typical) after group 0, which spreads the shift
   current over four instants. The previous pattern unloads at the same time.
#. Drop ``scan_en`` in the last load cycle. The retimed enable and the stagger
   select are 0 at the next rising edge, which is the capture edge on aligned
   clocks. The functional outputs, held at 0 while ``scan_mode`` and
   ``scan_en`` are both 1, show their flops again within that cycle, about
   2.9 ns after the ``scan_clk`` edge at SS when ``scan_en`` arrives at the end
   of its 2.0 ns budget.
#. Raise ``scan_en`` again in the capture cycle. The next load unloads the
   captured bits through ``scan_out``.

Every chain takes ``scan_in`` and gives ``scan_out`` as group 3 does. The
``scan_in`` of a group g chain passes a copy of that group's stagger line (4g
HB4xp67 cells) beside the chain head, and the tail passes the other 4(3 - g)
cells beside its ``scan_out`` gate. You therefore drive all 16 inputs and strobe
all 16 outputs against ``scan_clk`` alike, at every corner.

The cycles between shift and capture launch on staggered edges and capture on
aligned ones, or the reverse. The capture constraints cover their hold, and
capture has over 3 ns of setup slack, so they need no timing mode of their own.

The step is meant to be about 250 ps at the typical corner, within 20%. The
table gives the step between the mean test clock arrivals of neighbouring
groups on the layout of release 1.3 (``make clock-corners`` on b45, run record
"Release 1.3"). The balance buffers ahead of the group roots take the steps
closer together than the lines alone. At TT the steps lie within 8% of
250 ps.

.. list-table:: Stagger step between groups, release 1.3 layout
   :header-rows: 1
   :widths: 30 70

   * - Corner
     - Step (ps), groups 0-1, 1-2, 2-3
   * - SS
     - 346, 348, 362
   * - TT
     - 230, 234, 244
   * - FF
     - 167, 172, 180

Power and bumps
===============

The supplies are ``VDD`` and ``VSS``. The LEF abstract has a pin of its net on
every M8 and M9 strap. Signals use M1 to M7 only. The grid is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Layer
     - Strap width (um)
     - Pitch (um)
     - Placement
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the cell row edges, VDD and VSS alternating
   * - M5
     - 0.12
     - 2.7
     - vertical, VSS 0.072 um beside VDD; a grid of its own also crosses each
       SRAM's M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - horizontal, VSS 0.096 um beside VDD
   * - M7
     - 0.544
     - 10
     - vertical, VSS 5 um from VDD, VDD centred at x = 4.492 + 10i
   * - M8
     - 2.0
     - 6
     - horizontal, VSS 3 um from VDD, VDD centred at y = 2.66 + 6j
   * - M9
     - 1.76
     - 5.556
     - vertical, nine of each net per bump pitch, VDD 1.389 um east and VSS
       1.389 um west of each bump column

The pitch is that of each net. The grid is laid out for the bump array below.
Its 18 sites stand on a 50 um pitch, centred on the die with every 16 um pad
inside it, and VDD and VSS alternate like a checkerboard, so no two bumps
stand closer than 50 um. Each pad covers three M9 straps of each net. If the
chip's bump map puts the block's bumps elsewhere, the grid must be built again
for it, and the IR figures below no longer apply.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 40 10 12

   * - Net
     - Pad (um)
     - Pitch (um)
     - Bump centres (um), x = 22.264 + 50i, y = 31.16 + 50j
     - Array
     - Bumps
   * - VSS
     - 16
     - 50
     - i + j even (i = 0 to 8, j = 0 to 1)
     - 9 x 2
     - 9
   * - VDD
     - 16
     - 50
     - i + j odd
     - 9 x 2
     - 9

The IR analysis feeds the grid at points 2 um apart along the three M9 straps
of its net under each pad. The block's static drop is measured from those points, so it adds
to the drop that the chip's package, bumps and redistribution take before
them. The block's limit is 3% of the supply on each rail at 1.25 times peak
power, which is 2.4% at the power of its full-load workload, because static
drop scales with current. Your chip drop budget must leave that 3% for the
block. Its measured drop at 1.25 times peak power is the share of the chip's
budget that the block takes.

.. list-table:: Static IR drop, release 1.3 (estimates, see below)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Variant, rail
     - Drop at workload power
     - At 1.25 x power
     - Share of the 3% limit
   * - func, VDD
     - 14.6 mV, 2.09%
     - 2.61%
     - 87%
   * - func, VSS
     - 13.9 mV, 1.99%
     - 2.49%
     - 83%
   * - shift, VDD (34.0 mW)
     - 2.38 mV, 0.34%
     - 0.43%
     - 14%
   * - shift, VSS (34.0 mW)
     - 2.36 mV, 0.34%
     - 0.42%
     - 14%

The functional power is that of the full-load window of the testbench's
workload run. The shift power is that of the 100 shift cycles after the
checkerboard has filled every chain, in which every scan flop toggles each
5 ns cycle, and so it is the current of a tester shifting at 200 MHz. Both
variants pass their 2.4% bar on the release 1.3 layout. The worst functional points lie at timeline SRAM bank 7 of channel 1 (VDD) and of channel 0 (VSS), in the east corners of the die, and the worst shift points at cells on the west edge. The drop
maps of both variants are part of the hand-off (``ir_*.csv`` and
``ir_*.png``).

SRAM models
===========

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 56

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - LLID store, bank = LLID[2:0]
   * - ``fakeram7_128x64``
     - 16
     - 16.72 x 21.6
     - timeline maps, 8 banks for each of the two channels

Both macros come from the ASAP7 platform of the layout flow. Their Liberty
views exist only for the typical corner, and the block is timed at SS and FF
with that one view, derated by 10% each way instead of the 5% on cells and
wires. The simulations use behavioural models of the two macros. The SRAM
power in the IR analysis is a fixed figure for each macro (1.5 mW for a
128x64 and 3.0 mW for a 256x128 in functional mode, 0.1 mW each in shift),
not a result of a model.

These figures therefore rest on typical-only or assumed SRAM data and are
estimates:

* setup and hold of each path that starts or ends at an SRAM pin, the 20 ps
  of hold margin kept at the SRAM inputs among them,
* the timing models of the hand-off wherever an arc or the minimum period
  runs through an SRAM (the port arcs do not, because each port is
  registered),
* the functional power and the IR figures above, 48 mW of which is the
  assumed SRAM power.

What the block expects of the chip
==================================

* Drivers and loads. Drive each input at least as strongly as a
  ``BUFx4_ASAP7_75t_R`` at the pin and load no output with more than 10 fF,
  or the budgets above no longer hold.
* Clock arrival. The budgets count from the clock at the block's own
  registers, not at its clock pins. The insertion delay from the pin to those
  registers must therefore be taken into account when you balance the chip's
  clock against the neighbours. The target at SS is 350 ps. The current
  figure stands in ``signoff/pending`` (``layout_insertion``), and for the
  final one see ``runs/signoff.csv``. The timing models of the hand-off
  include it in their arcs. They also keep the block's derates, so do not
  derate the block's cells again at the top.
* Skew at the pins. Sign-off holds each port register within 0.25 ns of the
  mean clock arrival of its clock. In shift the port registers lie in all
  four stagger groups, and only the AHB output and ``rpt_ready`` registers are
  listed as offsets, so the port skew in shift is an open item.
* Resets. Apply each reset asynchronously for at least 8 cycles of its own
  clock with both clocks running, and keep the AHB bus idle for three
  ``fab_clk`` cycles after ``fab_rst_n`` rises.
* MPCP time. ``mpcp_time`` must never go back and may advance by at most 64 TQ
  per ``core_clk`` cycle (interface specification, section Handshakes).
* Scan access. Route ``scan_clk``, ``scan_mode``, ``scan_en`` and the 16
  ``scan_in`` and ``scan_out`` bits to the tester with 2.0 ns budgets against
  ``scan_clk``. ``scan_mode`` must be static and must only change while the
  clocks are stopped. Hold both resets high through shift and capture.

The sign-off items that are still open, with their figures, are listed in
``signoff/pending``. Those that touch the boundary are the output hold of
``rpt_ready`` in shift, the port skew in shift, the scan outputs whose port
buffers placement removed, and the functional VDD drop.
