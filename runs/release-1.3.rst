Release 1.3
===========

Release 1.3 is the layout of commit 3096b68, built as b45 by ``make final``
in the working tree at 4 threads and rebuilt from the same synthesis netlist
as b47 with the same database, DEF, netlist, constraints and scan chains byte
for byte (the GDS equal without its date fields). Later commits change
documents, records, the pending list, the committed hand-off maps and the
order of CI's steps only. CI's steps from a clean checkout of a34da47, from
synthesis on, built the same final database, DEF, netlist and constraints
byte for byte, and the same GDS without its date fields.
The grid and the layouts before it are in the run record "Power grid: bumps
on a 50 um pitch".

Verdict: the whole sign-off reads **SIGNOFF PASS** with the release bars
(``--release``) on this layout in both power variants (29 passed in each;
excerpts ``runs/signoff-func-release-1.3.txt`` and
``runs/signoff-shift-release-1.3.txt``).

Changes
-------

* The intake changes (init_done, quiet) one bit at a time, at least one
  core_clk cycle apart, so the fabric never reads FAB_STATUS as 0x2DBA0001
  in the quiet period. The resets run reads FAB_STATUS on every fab_clk cycle
  across eight 8-cycle core resets, each released in its own eighth of the
  fab_clk period. On the earlier intake it failed in resets 4 to 6 (``read 104
  gives 2dba0001 after quiet read 1 (268 core cycles after the release)``) at
  8 lanes and at 2 lanes (a separate top overriding the lane count in the
  simulator), and it passes on the mended RTL (1,033 and 1,029 reads).
* A 700 ps bound on the two status synchronizer inputs keeps the fabric's
  view of the pair in the core's order. It first named the crossing's
  instance wrongly, so every tool dropped it and sign-off's early run failed
  on the unmatched exception. With the right names in the layout constraints
  the placement moved (b46, setup at placement +1.9 against +23.3 ps), so the
  bound stands in the functional constraints only, as the reset bounds do, and
  sign-off times it there.
* One bump array on a 50 um pitch, M8 every 6 um, and the strap offsets
  mended (run record "Power grid: bumps on a 50 um pitch").
* The shift run fills the chains for 1,100 cycles and shifts a 100-cycle
  window, over which the shift variant takes its power.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Run
     - Time
     - Result
   * - ``make final`` (b45; b47 from the committed constraints)
     - 17 min each
     - setup +19.2 ps at SS, hold +23.7 / +14.8 ps in the flow's routed report;
       0 router violations, 0 unrouted nets; 103,103 cells
   * - ``make xcheck``, ``check-floorplan``, ``bumps``, ``early``,
       ``ci-flow``, ``check-layout``, ``scan-offsets``
     - 25 min in all
     - pass (the layout check with the insertion and group 2 skew rows open;
       its root spread row was removed, 8.0 ps); the early run passes lock,
       placement, exceptions, constrained and sdc
   * - ``make equiv``
     - about 4 min
     - every part, the link (EQUIVALENT in 15 s) and the layout netlist
       (EQUIVALENT in 8 s) proved; each changed copy NOT-EQUIVALENT except the
       link's, INCONCLUSIVE in 88 s (pending row)
   * - ``make clock-corners``, ``make hold-classes``
     - 3 min
     - stagger steps 346, 348, 362 ps at SS, 230, 234, 244 ps at TT, 167, 172,
       180 ps at FF; 6,735 hold cells, 3.65% of cell area (SRAM inputs 1.32%,
       chain links 1.09%)
   * - ``make shift-sim``
     - 881 s
     - SHIFT PASS (16,826 scan_out bits, 248,010 flop values, 0 wrong)
   * - ``make capture-sim``
     - 948 s
     - CAPTURE PASS (49,602 load values and 8,148 captured bits right)
   * - sign-off ``--only design,bench,mutants,coverage`` (3096b68 inputs of
       the RTL and bench)
     - about 23 min
     - mutants 93.3% (control 95%), coverage and bench pass
   * - sign-off, func and shift, ``--only bench,size,placement,slack,
       exceptions,constrained,power --record`` on b43 (b45's layout)
     - about 5,000 s each, side by side
     - bench, size, placement, slack (48 of 48) and power pass; exceptions
       failed on the misnamed bound, so its figures were written again below;
       19 figures of each variant written
   * - sign-off, func, ``--only exceptions,constrained --record`` on b45
       (3096b68); func and shift, ``--only routing --record``
     - 7,232 s; 1,542 and 1,288 s
     - exceptions (3 of 3) and constrained (26 of 26) pass, 19 exceptions and
       4.109 ns of max delays written for func; routing passes, wire length
       1.250e6 um written for both. The shift variant's exceptions run was
       stopped to leave memory for the whole run below, so its rows of those
       figures are the earlier run's
   * - sign-off, func, whole, ``--release`` (commit 5afcbfb), first attempt
     - 680 s
     - killed by the kernel's out-of-memory handler at 05:18, while two
       record runs, the shift IR run and the shift and capture simulations ran
       beside it; lock, size, design, placement, structure, grid and lvs had
       passed
   * - sign-off, shift, ``--only power,ir`` on b45 (3096b68)
     - 2,900 s
     - power 34.00 mW over the shift window, IR VDD 0.34% (2.38 mV), VSS
       0.34% (2.36 mV); both pass
   * - sign-off, func, whole, ``--release`` on b45 (commit 5afcbfb, whose
       design, constraint and layout files are those of 3096b68), second
       attempt, alone but for one record run
     - 8,295 s
     - **SIGNOFF PASS** with the release bars, 29 passed (the record check
       compared all 22 figures within 2%); not applicable: frozen, antenna,
       rebuilt, levels, faults. Coverage 99.9% of lines and 99.2% of
       branches, mutants 93.3% (control 95%), gate-level simulation 24 of
       24, DRC 3 of 3, LVS 7 of 7, electrical 19 of 19 (worst slew 0.266 ns
       at SS), clocks 15 of 15, IR VDD 2.09% and VSS 1.99% at 171.77 mW
   * - sign-off, shift, ``--only exceptions,constrained --record`` on b45
       (commit 548ffc8)
     - 6,280 s
     - exceptions (3 of 3) and constrained (26 of 26) pass; 4.109 ns of max
       delays and 17,363 excepted endpoints written for shift in place of the
       rows of the run with the dropped bound (3.409 ns, 17,361), commit
       a891d9b
   * - sign-off, shift, whole, ``--release`` on b45 (files of 548ffc8, the
       record of a891d9b), beside the record run above and, for half an
       hour, the CI run below
     - 7,394 s
     - **SIGNOFF PASS** with the release bars, 29 passed (record 22 of 22
       within 2%); not applicable: frozen, antenna, rebuilt, levels, faults.
       Power 34.00 mW over the shift window, IR 2 of 2, slack 48 of 48,
       clocks 15 of 15, gate-level simulation 24 of 24, DRC 3 of 3, LVS 7 of
       7, mutants 93.3% with the same three survivors as func
   * - ``make ci`` from a clean checkout of a34da47 (partial sign-off beside
       the layout steps), beside the two shift runs above
     - 1,723 s
     - all steps pass; the partial sign-off took about 12 minutes and the
       layout steps the rest; final database, DEF, netlist and constraints
       equal to b45's byte for byte, GDS equal without its dates

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (b31)
     - Release 1.3 (b45)
   * - Setup WNS at SS, func (sign-off)
     - +9.0 ps
     - +23.4 ps
   * - Setup WNS at SS, flow's routed report
     - 0.0 ps
     - +19.2 ps
   * - Hold WNS, func SS / FF; capture FF
     - +38.0 / +14.0; +8.4 ps
     - +38.5 / +14.2; +8.8 ps
   * - Cells after layout; hold cells
     - 105,091; 4.20%
     - 103,103; 3.65%
   * - Functional power; IR VDD / VSS
     - 171.66 mW; 2.04% / 1.66% (36 bumps on a 25 um step)
     - 171.77 mW; 2.09% / 1.99% (18 bumps on a 50 um pitch)
   * - Shift power; IR VDD / VSS
     - 62.43 mW over the whole shift run; 0.65% / 0.53%
     - 34.00 mW over the 100-cycle window; 0.34% / 0.34%
   * - Clock group means at SS; group 2 skew
     - 458.1 to 472.7 ps (14.6 apart); 31.7 ps
     - 477.2 to 485.2 ps (8.0 apart); 31.7 ps
   * - Global-route overflow
     - 10 tracks
     - 19 tracks

Not run or open
---------------

``make signoff`` from a clean checkout passed afterwards (run record "Release
1.3: make signoff from a clean checkout"). The clock insertion and the group 2 skew stay open against
the plan's targets, and the equivalence link's check of the check stays open
(``signoff/pending``). The flow's routed setup at SS (+19.2 ps) misses its
+20 ps goal by 0.8 ps.
