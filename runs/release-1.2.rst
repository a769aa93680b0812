Release 1.2
===========

Release 1.2 is the layout of commit 167f6e7, built as b31 by ``make final``
in the working tree at 4 threads, from b29's routed database with the routed
ECO run again. The causes, the layouts before it and the tried change that did
not land are in the run record "Closure: repeaters on the long nets, and port
budgets on the balanced tree". Later commits change documents, records, the
pending list and the committed hand-off maps only.

Verdict: the whole sign-off reads **SIGNOFF PASS** with the release bars
(``--release``) in both power variants, func and shift, on this layout.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Run
     - Time
     - Result
   * - ``make final`` (synthesis to routing unchanged from b29, the routed
       ECO and the GDS)
     - about 30 min
     - setup 0.0 ps at SS in the round's constraints (+1.0 ps with the func
       constraints read on the final tree), hold +17.7 / +15.0 ps, 0 slew
       violations, 0 router violations
   * - ``make scan-offsets``, ``ci-flow``, ``check-layout``
     - under 1 min each
     - pass, with the insertion, skew and root spread rows open
   * - ``make shift-sim``
     - 476 s
     - SHIFT PASS (16,826 scan_out bits, 248,010 flop values, 0 wrong)
   * - ``make capture-sim``
     - 971 s
     - CAPTURE PASS (49,602 load values and 8,148 captured bits right)
   * - ``make equiv``
     - about 4 min
     - passed: every part, the link (EQUIVALENT in 15 s) and the layout
       netlist (EQUIVALENT in 7 s); each changed copy NOT-EQUIVALENT except
       the link's, INCONCLUSIVE in 60 s (pending row)
   * - ``make clock-corners``, ``make hold-classes``
     - 2 min
     - stagger steps 359, 338, 363 ps at SS, 237, 229, 241 ps at TT, 170,
       170, 174 ps at FF; 7,952 hold cells, 4.20% of cell area (SRAM inputs
       1.30%, chain links 1.28%)
   * - sign-off, shift, ``--only power,ir``, then again with ``--record``
     - 1,148 s
     - power and IR pass: 62.43 mW, VDD 0.65% (4.56 mV), VSS 0.53%
       (3.72 mV); the second run wrote the shift variant's power figure to
       ``runs/signoff.csv``
   * - ``make xcheck``, ``check-floorplan``, ``bumps``, ``early``,
       ``function`` (the remaining steps of ``make ci``)
     - 22 min in all
     - pass
   * - ``make handoff``
     - 127 s
     - 22 of 22 views: zastrugi_dba.gds 165.9 MiB, hooks 1.7 KiB, LEF
       72.5 KiB, SS/FF Liberty 1010.5/1017.3 KiB, netlists 17.9/21.4 MiB,
       SPEF SS/FF/TT 190.8 MiB each, SDC func/shift/capture 5.0/2.4/1.5 KiB,
       scan chains 900.5 KiB (the same as release 1.1's), four IR maps
       25.9 KiB with pictures of 4.3 to 4.7 KiB
   * - sign-off, func, whole, ``--record`` (commit 167f6e7, ``-j 4``)
     - 9,210 s
     - **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record; 18 figures written to ``runs/signoff.csv``
       (excerpt ``runs/signoff-func-1.2.txt``)
   * - sign-off, shift, ``--only design,bench,size,placement,routing,slack,
       constrained,exceptions --record`` (commit 78fc6dd, whose design,
       constraint and layout files are those of 167f6e7)
     - 4,600 s
     - 8 passed; 17 figures of the shift variant written to
       ``runs/signoff.csv`` (committed as 729fbbe), so that every row of the
       record is now b31's
   * - sign-off, func, whole, ``--release`` (same tree, ``-j 4``)
     - 8,560 s
     - **SIGNOFF PASS** with the release bars, 29 passed (the record check
       compared all 18 figures within 2%); not applicable: frozen, antenna,
       rebuilt, levels, faults (log ``runs/signoff-func-release-1.2.txt``)
   * - sign-off, shift, whole, ``--release`` (commit 729fbbe, whose design,
       constraint and layout files are those of 167f6e7, ``-j 4``)
     - 7,711 s
     - **SIGNOFF PASS** with the release bars, 29 passed (the record check
       compared the variant's figures within 2%); not applicable: frozen,
       antenna, rebuilt, levels, faults; power 62.43 mW, IR VDD 0.65%
       (4.56 mV); slack, electrical, gate-level simulation, DRC, LVS and
       mutants as in the functional run (log
       ``runs/signoff-shift-release-1.2.txt``)

Sign-off figures
----------------

From the whole functional run (``report.json``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - SS
     - TT
     - FF
   * - setup, func
     - +9.0 ps (``u_timeline.now_reg[7]`` to ``read_at_base[16]``)
     - +162.5 ps
     - +236.7 ps
   * - hold, func
     - +38.0 ps
     - +22.6 ps
     - +14.0 ps
   * - output hold, func
     - +153.3 ps
     - +98.2 ps
     - +67.7 ps
   * - setup / hold, shift
     - +282.9 / +38.0 ps
     - +1,012.7 / +22.6 ps
     - +1,389.1 / +14.0 ps
   * - output hold, shift
     - +575.8 ps
     - +433.5 ps
     - +347.2 ps
   * - setup / hold, capture
     - +256.6 / +26.4 ps
     - +913.7 / +18.3 ps
     - +1,271.3 / +8.4 ps
   * - output hold, capture
     - +148.6 ps
     - +76.8 ps
     - +35.4 ps
   * - worst slew (limit 0.32 ns)
     - 0.303 ns (``rebuffer2096/A``)
     - 0.290 ns
     - 0.283 ns

Power 171.66 mW over the full-load window of the workload run (TT); IR drop
VDD 2.04% (14.3 mV), VSS 1.66% (11.6 mV); coverage 99.9% of lines and 99.2% of
branches; mutants 93.3% (28 of 30), control 95% (19 of 20); 105,091 cells,
cell area 15,161.8 um2, utilization 67.9%; 0 router and 0 DRC violations.

Left open
---------

* ``make signoff`` from a clean checkout was not part of the runs above. It
  was run later, on commit 5ef2440 with the same design, constraint and
  layout files, and passed in both variants (run record "Release 1.2: make
  signoff from a clean checkout").
* The project's layout check keeps the rows ``layout_insertion`` (458.1 to
  472.7 ps against 350 ps), ``layout_skew`` (group 2, 31.7 ps against 30 ps)
  and ``layout_roots`` (group means 14.6 ps apart against 10 ps) open, and
  ``equiv_link_changed`` stays open in the equivalence runs. A trim of the
  routed tree by threshold voltage was tried for the skew and root rows and
  cost setup (run record "Closure: clock trim by threshold voltage").
* The flow's routed setup at SS is 0.0 ps against its goal of +20 ps.

Every row of ``runs/signoff.csv`` is b31's: the functional rows from the
whole ``--record`` run, the shift variant's power from its ``--only
power,ir --record`` run and its other figures from the partial ``--record``
run above.
