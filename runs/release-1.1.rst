Release 1.1
===========

Release 1.1 is the layout of commit 17098bf, built as b29 by ``make final`` in
the working tree at 4 threads. The causes, the layouts before it and the
sign-off lines are in the run record "Closure: scan ports, group balance and
the ECO's wires". Release 1.1 is not signed off.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Run
     - Time
     - Result
   * - ``make final`` (synthesis unchanged from b27, layout from the clock
       tree on)
     - about 40 min
     - setup +17.0 ps at SS, hold +15.0 / +14.2 ps, 0 router violations
   * - ``make check-layout``, ``scan-offsets``, ``check-floorplan``,
       ``bumps``, ``ci-flow``, ``xcheck``, ``early``
     - 18 min in all
     - pass, with the insertion and skew rows open
   * - ``make shift-sim``
     - 664 s
     - SHIFT PASS
   * - ``make capture-sim``
     - 1,417 s
     - CAPTURE PASS
   * - ``make equiv``
     - 291 s
     - passed, with the link's check of the check open
   * - ``make handoff``
     - 149 s
     - 22 of 22 views
   * - sign-off, func, whole, ``--record``
     - 11,107 s
     - lock, size, design, placement, structure, grid, crossings, lvs, equiv,
       macros, coverage, bench, rtl, parasitics, corners, routing, power,
       exceptions, constrained, sdc, ir and drc pass; slack and clocks fail on
       stale pending rows alone, every item of theirs passing; electrical is
       open (slew); gate-level simulation fails the scan run on the final
       netlist (the bench's flush was too short for the 1,034-flop chains,
       fixed since); mutants pass (93.3%, 28 of 30); SIGNOFF FAIL, 24
       passed; 18 figures written to ``runs/signoff.csv`` (functional power
       171.75 mW)
   * - sign-off, func, ``--only slack``, after the stale row was removed
     - 2,260 s
     - slack passes, 48 of 48 items
   * - the scan run of the bench with the 1,120-cycle flush on b29's final
       netlist, built by hand with the command of sign-off's gate-level
       build (not a sign-off check)
     - 128 s a seed
     - BENCH PASS with seeds 1, 2 and 3 and the all-ones start
       (``shifted 1120 cycles, every chain alternates at scan_out``)
   * - sign-off, shift, ``--only power,ir``
     - 1,893 s
     - power and IR pass: VDD 0.65% (4.56 mV), VSS 0.53% (3.72 mV) at
       62.5 mW
   * - sign-off, shift, ``--only power,ir --record``, to renew the shift
       variant's power in ``runs/signoff.csv``
     - 1,192 s
     - power and IR pass again; 62.468 mW written
   * - sign-off, ``--release``
     - not run
     - the open rows fail its bars by its own rule

``runs/signoff-func-1.1.txt`` and ``runs/signoff-shift-1.1.txt`` hold the
lines of the two sign-off runs, notes left out. In ``runs/signoff.csv`` the
functional rows and the shift variant's power are those of b29; the shift
variant's other rows are still those of its whole run on the frozen layout,
until that variant's whole sign-off runs again.

Hand-off views
--------------

``make handoff`` on b29 wrote 22 views into ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - View
     - Size
     - Kind
   * - ``zastrugi_dba.gds``
     - 167.0 MiB
     - routed GDS
   * - ``zastrugi_dba_hooks.txt``
     - 1.7 KiB
     - hook list with checksums
   * - ``zastrugi_dba.lef``
     - 72.5 KiB
     - abstract
   * - ``zastrugi_dba_SS.lib``, ``zastrugi_dba_FF.lib``
     - 1,008.3 and 1,015.3 KiB
     - timing models, one session each
   * - ``zastrugi_dba.v``, ``zastrugi_dba_physical.v``
     - 17.9 and 21.4 MiB
     - netlists without and with physical cells
   * - ``zastrugi_dba_SS.spef``, ``_FF.spef``, ``_TT.spef``
     - 190.9 MiB each
     - parasitics
   * - ``zastrugi_dba_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - 5.0, 2.4 and 1.5 KiB
     - constraints of each mode
   * - ``zastrugi_dba_scan_chains.json``
     - 900.5 KiB
     - chains and groups
   * - ``ir_*.csv``, ``ir_*.png``
     - 25.9 KiB and 4.3 to 4.7 KiB each
     - IR maps of both variants

The model sessions read worst slack +19.1 ps (setup) and +38.5 ps (hold) at
SS and +242.8 and +15.1 ps at FF, from constraints without driving cells.
