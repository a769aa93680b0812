Release 1.2
===========

Release 1.2 is the layout of commit 167f6e7, built as b31 by ``make final``
in the working tree at 4 threads, from b29's routed database with the routed
ECO run again. The causes, the layouts before it and the tried change that did
not land are in the run record "Closure: repeaters on the long nets, and port
budgets on the balanced tree". Later commits change documents, records, the
pending list and the committed hand-off maps only.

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
   * - sign-off, shift, ``--only power,ir``
     - 1,148 s
     - power and IR pass: 62.43 mW, VDD 0.65% (4.56 mV), VSS 0.53%
       (3.72 mV)
