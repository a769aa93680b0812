Release 1.0
===========

Release 1.0 is the layout of commit 433ff91. It is not signed off.

How the run was made
--------------------

A clean clone of commit 939930f with an empty build folder and an empty home
folder ran ``make signoff SIGNOFF_FLAGS="--release --record"``. It rebuilt the
level from synthesis to GDS with the routed ECO (about 25 minutes), passed the
four-state check, the floorplan, bump, early, route and layout checks and the
stagger offsets check, and stopped in ``make equiv``: the copier of the
changed netlist lacked its ``--mutate-module`` option, which commit 433ff91
added. The clone was brought to 433ff91, whose other files are those of
939930f, and ``make -j4 signoff`` went on with every layout stage unchanged:
the equivalence proof passed, the shift and capture simulations passed on the
final netlist, and the hand-off views were written. Both sign-off runs then
ended at once with SIGNOFF ERROR, because sign-off takes ``--record`` and
``--release`` only in separate runs.

The whole sign-off of the functional variant then ran on its own with
``--record``. The shift variant's whole run did not fit into the session; its
power and IR checks, the only ones whose inputs differ between the variants,
ran alone (``--only power,ir``). No ``--release`` run was made: with the items
below open it fails by its rule. The clone lies outside the workspace, so its
lock check had no lock to compare (N/A); the same limits passed the lock check
in ``make function`` on the main checkout.

Verdicts
--------

* Functional variant, whole run with ``--record``: SIGNOFF FAIL. The
  placement check failed (taps) and is not on the pending list that the run
  read, and so did the clocks check (clock slew at the retiming flops, a row
  added after the run began); slack and electrical are OPEN under their rows. Its gate-level
  simulation, DRC, mutant and the remaining checks had not reported when this
  record was written, and the figures of ``runs/signoff.csv`` are written only
  at the end of the run, so they are not updated from it.
* Shift variant: its whole run was not made. Power and IR, run alone, pass.
* ``--release``: not run.

Report lines
------------

The functional run, notes left out (``runs/signoff-func.txt`` holds the whole
excerpt)::

  N/A   lock         (line shortened: no locked copy was found beside that clone)
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 57 s
  FAIL  placement    3 of 4 items passed, 62 s
    fail taps: 108.19 um (at most 30), from FILLER_100_6137 at (333.558, 29.16) to a tap; 3117 cells are too far
  PASS  design       14 of 14 items passed, 91 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  grid         7 of 7 items passed, 136 s
  PASS  crossings    13 of 13 items passed, 321 s
  PASS  lvs          7 of 7 items passed, 529 s
  PASS  equiv        6 of 6 items passed, 531 s
  PASS  coverage     3 of 3 items passed, 792 s
  PASS  macros       11 of 11 items passed, 1729 s
  PASS  bench        17 of 17 items passed, 3628 s
  PASS  parasitics   3 of 3 items passed, 3632 s
  OPEN  electrical   10 of 19 items passed, 3632 s
    fail slew/func/SS: 5 pins over; worst rebuffer2011/A 0.3909 ns (at most 0.32), load_slew18813/A 0.3572 ns (at most 0.32) [open: slew over the 0.32 ns limit on 5 inputs at SS and 2 at TT and FF, worst rebuffer2011/A 0.391 ns and load_slew18813/A 0.357 ns, each behind a BUFx12f repeater on a 180 um net, where the flow's ex
    fail slew/func/TT: 2 pins over; worst rebuffer2011/A 0.3807 ns (at most 0.32), load_slew18813/A 0.3438 ns (at most 0.32) [open: slew over the 0.32 ns limit on 5 inputs at SS and 2 at TT and FF, worst rebuffer2011/A 0.391 ns and load_slew18813/A 0.357 ns, each behind a BUFx12f repeater on a 180 um net, where the flow's ex
    fail slew/func/FF: 2 pins over; worst rebuffer2011/A 0.3755 ns (at most 0.32), load_slew18813/A 0.3372 ns (at most 0.32) [open: slew over the 0.32 ns limit on 5 inputs at SS and 2 at TT and FF, worst rebuffer2011/A 0.391 ns and load_slew18813/A 0.357 ns, each behind a BUFx12f repeater on a 180 um net, where the flow's ex
    fail slew/shift/SS: 5 pins over; worst rebuffer2011/A 0.3909 ns (at most 0.32), load_slew18813/A 0.3572 ns (at most 0.32) [open: slew over the 0.32 ns limit on 5 inputs at SS and 2 at TT and FF, worst rebuffer2011/A 0.391 ns and load_slew18813/A 0.357 ns, each behind a BUFx12f repeater on a 180 um net, where the flow's e
    fail slew/shift/TT: 2 pins over; worst rebuffer2011/A 0.3807 ns (at most 0.32), load_slew18813/A 0.3438 ns (at most 0.32) [open: slew over the 0.32 ns limit on 5 inputs at SS and 2 at TT and FF, worst rebuffer2011/A 0.391 ns and load_slew18813/A 0.357 ns, each behind a BUFx12f repeater on a 180 um net, where the flow's e
    fail slew/shift/FF: 2 pins over; worst rebuffer2011/A 0.3755 ns (at most 0.32), load_slew18813/A 0.3372 ns (at most 0.32) [open: slew over the 0.32 ns limit on 5 inputs at SS and 2 at TT and FF, worst rebuffer2011/A 0.391 ns and load_slew18813/A 0.357 ns, each behind a BUFx12f repeater on a 180 um net, where the flow's e
    fail slew/capture/SS: 5 pins over; worst rebuffer2011/A 0.3909 ns (at most 0.32), load_slew18813/A 0.3572 ns (at most 0.32) [open: slew over the 0.32 ns limit on 5 inputs at SS and 2 at TT and FF, worst rebuffer2011/A 0.391 ns and load_slew18813/A 0.357 ns, each behind a BUFx12f repeater on a 180 um net, where the flow's
    fail slew/capture/TT: 2 pins over; worst rebuffer2011/A 0.3807 ns (at most 0.32), load_slew18813/A 0.3438 ns (at most 0.32) [open: slew over the 0.32 ns limit on 5 inputs at SS and 2 at TT and FF, worst rebuffer2011/A 0.391 ns and load_slew18813/A 0.357 ns, each behind a BUFx12f repeater on a 180 um net, where the flow's
    fail slew/capture/FF: 2 pins over; worst rebuffer2011/A 0.3755 ns (at most 0.32), load_slew18813/A 0.3372 ns (at most 0.32) [open: slew over the 0.32 ns limit on 5 inputs at SS and 2 at TT and FF, worst rebuffer2011/A 0.391 ns and load_slew18813/A 0.357 ns, each behind a BUFx12f repeater on a 180 um net, where the flow's
  OPEN  slack        42 of 48 items passed, 3650 s
    fail output_hold/shift/SS: -0.30228 ns (at least 0), u_intake.rpt_ready_q$_SDFF_PP0_/QN to rpt_ready; 40 of 180 endpoints miss, by 4.082 ns in all [open: hold in shift only: output hold of rpt_ready and the other report, grant and MPCP time ports -302 ps at SS, -157 ps at TT, -82 ps at FF (40 of 180 outputs at SS), becau
    fail hold/shift/SS: -0.17954 ns (at least 0), scan_in[12] to u_timeline.lane_span_extend[51]$_DFFE_PP_/SI; 4 of 33756 endpoints miss, by 0.5147 ns in all [open: hold in shift only: output hold of rpt_ready and the other report, grant and MPCP time ports -302 ps at SS, -157 ps at TT, -82 ps at FF (40 of 180 outputs at SS)
    fail output_hold/shift/TT: -0.15706 ns (at least 0), u_intake.rpt_ready_q$_SDFF_PP0_/QN to rpt_ready; 35 of 180 endpoints miss, by 1.734 ns in all [open: hold in shift only: output hold of rpt_ready and the other report, grant and MPCP time ports -302 ps at SS, -157 ps at TT, -82 ps at FF (40 of 180 outputs at SS), becau
    fail hold/shift/TT: -0.13222 ns (at least 0), scan_in[12] to u_timeline.lane_span_extend[51]$_DFFE_PP_/SI; 4 of 33756 endpoints miss, by 0.3859 ns in all [open: hold in shift only: output hold of rpt_ready and the other report, grant and MPCP time ports -302 ps at SS, -157 ps at TT, -82 ps at FF (40 of 180 outputs at SS)
    fail hold/shift/FF: -0.11529 ns (at least 0), scan_in[12] to u_timeline.lane_span_extend[51]$_DFFE_PP_/SI; 6 of 33756 endpoints miss, by 0.371 ns in all [open: hold in shift only: output hold of rpt_ready and the other report, grant and MPCP time ports -302 ps at SS, -157 ps at TT, -82 ps at FF (40 of 180 outputs at SS),
    fail output_hold/shift/FF: -0.082377 ns (at least 0), u_intake.rpt_ready_q$_SDFF_PP0_/QN to rpt_ready; 26 of 180 endpoints miss, by 0.8508 ns in all [open: hold in shift only: output hold of rpt_ready and the other report, grant and MPCP time ports -302 ps at SS, -157 ps at TT, -82 ps at FF (40 of 180 outputs at SS), bec
  PASS  corners      14 of 14 items passed, 3654 s
  PASS  routing      6 of 6 items passed, 4542 s
  PASS  rtl          7 of 7 items passed, 5543 s
  PASS  power        4 of 4 items passed, 8095 s
  PASS  exceptions   3 of 3 items passed, 8557 s
  FAIL  clocks       12 of 15 items passed, 8558 s
    fail slew/func/TT: 132.09 ps (at most 60), u_clock_reset.u_stagger_retime/CLK; 2 of 16537 pins over
    fail slew/shift/TT: 132.09 ps (at most 60), u_clock_reset.u_stagger_retime/CLK; 2 of 16537 pins over
    fail slew/capture/TT: 132.09 ps (at most 60), u_clock_reset.u_stagger_retime/CLK; 2 of 16537 pins over
  PASS  constrained  26 of 26 items passed, 8558 s
  PASS  sdc          31 of 31 items passed, 8559 s
  PASS  ir           2 of 2 items passed, 8921 s

The shift variant's IR run::

  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  drop/VDD: 0.65514 % (at most 2.4), 4.59 mV at u_timeline.g_map[1].g_bank[3].u_sram.u_macro (316.376, 12.96)
  drop/VSS: 0.526 % (at most 2.4), 3.68 mV at u_timeline.g_map[0].g_bank[7].u_sram.u_macro (422.324, 98.976)
  power: 61.91 mW on the run test=shift, mode shift, corner TT

The project's checks in the same run
------------------------------------

* Layout check: passes with the insertion, skew and root spread rows open
  (insertion 411.4 to 429.1 ps mean at SS, group 1 skew 33.6 ps, means
  17.7 ps apart); hold cells 8,993 (4.42%), SLVT 0%, utilization 67.1%.
* Route check: 0 router violations, 0 unrouted nets; setup -0.5 ps at SS in
  the flow's routed report, listed under the slack row.
* Shift simulation: SHIFT PASS on the final netlist, 16 chains, 16,534 flops,
  248,010 flop values and 16,826 scan_out bits right, 34.5 million SE checks,
  622 s.
* Capture simulation of the SRAM bypass: CAPTURE PASS, 49,602 load values and
  8,148 captured bits right, 1,192 s.
* Equivalence: every part proved against the RTL, the layout netlist
  EQUIVALENT to the synthesis netlist and its changed copy found different;
  the link's changed copy INCONCLUSIVE and open.
* Hand-off: 22 of 22 views in 131 s.

Causes and what follows
-----------------------

Two misses were new in this run and are not rows of the pending list it
read. The placement check found 3,117 cells over 30 um from a tap (worst
108 um): the ECO freed every locked cell after its detailed placement, the
fixed taps included, and a later round moved 328 taps inside the fences.
Commit 636ae23 frees only the cells that a round locked; the flow builds that
layout with every tap in place and setup -30.2 ps at SS in its own report,
and no sign-off has run on it. The clocks check found 132 ps of slew at TT on
the two scan enable retiming flops (limit 60 ps), which the last HB4xp67
cell of the longest stagger delay line drives; it is now a pending row.
