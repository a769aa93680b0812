Crossing: the lowest fabric clock frequency
===========================================

The interface specification of release 1.3 gave ``fab_clk`` as 5 to 400 MHz,
on the reasoning that ``core_ready`` stays low for at least 239 ns after a core
reset, longer than one 200 ns fabric period. The bench runs ``fab_clk`` at
2.5 ns only, so the slow end had not been simulated.

A probe bench outside the repository drove the RTL of commit 19ef1f2 at
``SEARCH_LANES`` = 8 and 2, ``core_clk`` at 0.909 ns and ``fab_clk`` at one
fixed period per run. After boot it repeated one case: a word write of
0x00000900 to LEAD (NONSEQ), with ``core_rst_n`` low for exactly 8 ``core_clk``
edges from a delay after the address edge, then a wait for FAB_STATUS.core_ready
and a read of LEAD. Every case must read the reset value 0x00000800, since the
reset returns every core register to it whichever way the write ended. The
delay went over 200 evenly spaced points within one fabric period, and in a
second sweep over 400 points across four periods (which also gives OKAY
endings). ``mpcp_time`` was held, so every case stayed in the quiet period,
where LEAD is served. The simulator ran the RTL with the kit's cell models.

Results (both lane counts gave the same figures)::

  probe: fab_clk 199.4 ns, 8 lanes: 200 cases, 0 OKAY, 200 ERROR, 162 misses
  probe: fab_clk 150.0 ns, 8 lanes: 200 cases, 0 OKAY, 200 ERROR, 83 misses
  probe: fab_clk 120.0 ns, 8 lanes: 200 cases, 0 OKAY, 200 ERROR, 3 misses
  probe: fab_clk 118.0 ns, 8 lanes: 200 cases, 0 OKAY, 200 ERROR, 0 misses
  probe: fab_clk 100.0 ns, 8 lanes: 200 cases, 0 OKAY, 200 ERROR, 0 misses
  probe: fab_clk 120.0 ns, 8 lanes: 400 cases, 101 OKAY, 299 ERROR, 1 misses
  probe: fab_clk 100.0 ns, 8 lanes: 400 cases, 101 OKAY, 299 ERROR, 0 misses
  probe: fab_clk 10.0 ns, 8 lanes: 400 cases, 118 OKAY, 282 ERROR, 0 misses
  probe: fab_clk 2.5 ns, 8 lanes: 400 cases, 37 OKAY, 363 ERROR, 0 misses

The periods 115, 110, 80, 50, 20, 10, 5 and 2.5 ns also gave no miss in the
first sweep. Every miss is the same: the write ends with ERROR and LEAD reads
0x00000900.

Cause. The fabric reads ``core_ready`` through a two-stage synchronizer, and
its handshake acts on the second stage. A fall just after a fabric edge is
sampled at the next edge and reaches the handshake at the edge after, so the
fabric can start a transfer on the earlier 1 up to two periods after the fall.
The core's request synchronizer adds up to three ``core_clk`` cycles (2.7 ns).
If that sum exceeds the 239 ns for which ``core_ready`` is low, the request
arrives after the initialization, the core performs it, and the fabric, which
has meanwhile seen ``core_ready`` 0, ends it with ERROR. The bound is a period
of 118 ns, which matches the first miss at 120 ns.

Fix. The design is unchanged. The interface specification (port table and
Reset behaviour at the ports) and the design specification (Minimum reset
length) give 10 MHz as the lowest ``fab_clk`` frequency, with this reason. At
100 ns the latest such request reaches the core 203 ns after the fall, 36 ns
before ``core_ready`` rises.

Not checked: the probe bench is not kept in the repository, and the
testbench still runs ``fab_clk`` at 2.5 ns only, so no CI or sign-off run
covers the slow end of the range.
