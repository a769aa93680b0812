Release 1.2: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
5ef2440, whose design, constraint, flow and sign-off configuration files are
those of release 1.2 (commit 167f6e7). Later commits change documents, run
records, the pending list and the committed hand-off maps only. The command
builds the level to GDS with the routed ECO, runs the project's own checks,
the clock report of every corner, the shift and capture simulations on the
final netlist, the hold-cell classes and the hand-off views, and then the
whole sign-off of the func and the shift variant, one after the other.

Verdict: **SIGNOFF PASS** with the release bars in both power variants, and
every step of the project's own passes. The command ran 19,546 s
(5 hours 26 minutes) and ended with exit 0. The layout is byte for byte the one
that the release runs read.

How the rebuild was run
-----------------------

The flow's stages are stamped with the content of their inputs. Two clean
clones of the same commit were used, side by side, at 4 threads each:

* In the first, ``make final`` started from an empty build folder and ran
  synthesis, floorplan, placement, the clock tree, global and detailed
  routing, the routed ECO and the GDS in 1,113 s. Its synthesis netlist,
  placed DEF, final DEF, final database, netlist, SDC and scan chain file
  are byte for byte those of b31. Its GDS differs from b31's only in the
  creation dates of the library and structure headers: with those dates
  blanked, the two files give the same SHA-256 over all 18,877,036 records,
  and the same comparison flags a copy with one bit changed in one
  coordinate.
* In the second, ``make signoff`` ran on a copy of b31's build folder
  without its sign-off folders, so every stage from synthesis to the GDS
  read "inputs unchanged" against the committed files, and every step after
  them ran in full.

So the whole sign-off read the layout that a clean checkout builds from
nothing. Run that way, the command fits into one session. From an empty
folder it takes about 19 minutes longer.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Step
     - Time
     - Result
   * - ``make final`` from an empty folder (first clone)
     - 1,113 s
     - the layout of b31, as above
   * - ``make xcheck``, ``check-floorplan``, ``bumps``, ``ci-flow``,
       ``check-layout``, ``scan-offsets``
     - 20 s in all
     - pass; the layout check keeps the insertion, skew and root spread rows
       open; the committed bump feed points and stagger offsets match.
       ``make early`` read "inputs unchanged", since its stamp covers the
       placed layout, the constraints and the sign-off configuration
   * - ``make equiv``
     - about 4 min
     - passed: every part (each changed copy NOT-EQUIVALENT), the link
       (EQUIVALENT in 15 s) and the layout netlist (EQUIVALENT in 7 s); the
       link's changed copy ends INCONCLUSIVE in 61 s (pending row
       ``equiv_link_changed``)
   * - ``make clock-corners``
     - about 1 min
     - group means 472.7, 470.6, 466.1 and 458.1 ps at SS in func, skew
       26.3, 20.4, 31.7 and 21.6 ps, as in release 1.2
   * - ``make shift-sim``
     - 510 s
     - SHIFT PASS: 16,826 scan_out bits and 248,010 flop values right, SE
       high at every shift edge, stagger step 244 ps with the simulation's
       typical delays
   * - ``make capture-sim``
     - 988 s
     - CAPTURE PASS: 49,602 load values and 8,148 captured bits right
   * - ``make hold-classes``
     - under 1 min
     - 7,952 hold cells, 4.20% of cell area (SRAM inputs 1.30%, chain links
       1.28%)
   * - ``make handoff``
     - 93 s
     - 22 of 22 views, the same sizes as release 1.2's (below)
   * - sign-off, func, whole, ``--release``
     - 9,227 s
     - **SIGNOFF PASS**, 28 passed (record 20 of 20); not applicable: lock,
       frozen, antenna, rebuilt, levels, faults (log
       ``runs/signoff-func-make-signoff-1.2.txt``)
   * - sign-off, func, ``--only lock``, same clone
     - 0 s
     - lock 2 of 2 passed
   * - sign-off, shift, whole, ``--release``
     - 8,353 s
     - **SIGNOFF PASS**, 29 passed (lock and record included); not
       applicable: frozen, antenna, rebuilt, levels, faults (log
       ``runs/signoff-shift-make-signoff-1.2.txt``)

The functional run found no locked copy beside the clone, so its lock check
was not applicable. The locked limits were then put beside the clone, the
same clone passed ``signoff run --only lock`` (2 of 2 items), and the shift
variant's whole run compared them itself. The limits file is the same in
every commit from 167f6e7 on.

Figures
-------

Every figure of the functional run equals that of release 1.2's whole runs
(the record check compared all 20 within 2%): setup at SS +9.0 ps in func,
+282.9 ps in shift, +256.6 ps in capture; hold +38.0 / +14.0 ps in func and
shift (SS / FF), +26.4 / +8.4 ps in capture; power 171.66 mW; IR drop VDD
2.04% (14.3 mV); 105,091 cells, utilization 67.9%; coverage 99.9% of lines
and 99.2% of branches; mutants 93.3% (control 95%); 0 router and 0 DRC
violations. The shift run gives the same
slack and 62.43 mW with an IR drop of VDD 0.65% (4.56 mV), as in release 1.2's
shift runs.

The IR maps that ``scripts/ir_map.py`` draws from this run's voltage files
equal the committed ``handoff/ir_*`` maps byte for byte, in both
variants.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - Kind
     - Size
   * - ``zastrugi_dba.gds``
     - routed GDS
     - 165.9 MiB
   * - ``zastrugi_dba_hooks.txt``
     - hook list
     - 1.7 KiB
   * - ``zastrugi_dba.lef``
     - abstract
     - 72.5 KiB
   * - ``zastrugi_dba_SS.lib``, ``zastrugi_dba_FF.lib``
     - timing models
     - 1,010.5 and 1,017.3 KiB
   * - ``zastrugi_dba.v``, ``zastrugi_dba_physical.v``
     - netlists
     - 17.9 and 21.4 MiB
   * - ``zastrugi_dba_SS.spef``, ``_FF.spef``, ``_TT.spef``
     - parasitics
     - 190.8 MiB each
   * - ``zastrugi_dba_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints
     - 5.0, 2.4 and 1.5 KiB
   * - ``zastrugi_dba_scan_chains.json``
     - scan chains
     - 900.5 KiB
   * - ``ir_func_VDD.csv`` and the three other maps
     - IR maps
     - 25.9 KiB each, pictures 4.3 to 4.7 KiB

Left open
---------

The same rows as release 1.2: the layout check's ``layout_insertion``,
``layout_skew`` and ``layout_roots`` and the equivalence run's
``equiv_link_changed`` (``signoff/pending``), and the flow's routed setup of
0.0 ps at SS against its goal of +20 ps. Sign-off does not judge the
pending rows.
