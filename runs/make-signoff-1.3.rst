Release 1.3: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
e856c73, in a folder beside the locked limits and with an empty build folder.
Its design, constraint, flow and sign-off configuration files are those of
release 1.3 (commit 3096b68); the commits between change documents, run
records, the committed hand-off maps, the shift record rows and the order of
the CI and sign-off steps. The command builds the level to GDS with the
routed ECO, runs the project's own checks, the clock report of every corner,
the hold-cell classes and the hand-off views, and then runs the shift and
capture simulations and the whole sign-off of the func and the shift
variant side by side.

Verdict: **SIGNOFF PASS** with the release bars in both power variants, and
every one of the project's own steps passes. The command ran 9,539 s (2 hours
39 minutes) and ended with exit 0. The layout is byte for byte the one that the release runs read.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Step
     - Time
     - Result
   * - ``make xcheck``; synthesis, floorplan and placement
     - 3 min
     - XCHECK PASS; synthesis netlist, placed DEF and scan chains equal to
       b45's
   * - ``make check-floorplan``, ``bumps``, ``early``
     - 11 min
     - pass; the committed bump feed points match
   * - the clock tree, global and detailed routing, the routed ECO and the
       GDS (``make ci-flow``, ``make final``)
     - 12 min
     - final database, DEF, netlist and constraints equal to b45's byte for
       byte, the GDS equal without its date fields; the route check passes
   * - ``make check-layout``, ``scan-offsets``, ``equiv``
     - 2 min
     - pass; the layout check keeps the insertion and group 2 skew rows open,
       the committed stagger offsets match, and the link's changed copy ends
       INCONCLUSIVE (pending row ``equiv_link_changed``)
   * - ``make clock-corners``, ``hold-classes``, ``handoff``
     - 4 min
     - every hand-off view equal to b45's, the GDS without its dates
   * - ``make shift-sim``, then ``make capture-sim``, beside the two runs
       below
     - 408 and 984 s
     - SHIFT PASS and CAPTURE PASS
   * - sign-off, func, whole, ``--release``
     - 7,612 s
     - **SIGNOFF PASS**, 29 passed (lock 2 of 2, record 22 of 22); not
       applicable: frozen, antenna, rebuilt, levels, faults (log
       ``runs/signoff-func-make-signoff-1.3.txt``)
   * - sign-off, shift, whole, ``--release``, beside it
     - 7,478 s
     - **SIGNOFF PASS**, 29 passed (lock 2 of 2, record 22 of 22); not
       applicable: frozen, antenna, rebuilt, levels, faults (log
       ``runs/signoff-shift-make-signoff-1.3.txt``)

Used memory peaked at 36,099 MiB of the machine's 47 GiB, with the two
sign-off runs alone (sampled every 20 s). With its two variants one after the
other, release 1.2's ``make signoff`` took 5 hours 26 minutes.

Figures
-------

Every figure of both runs equals that of release 1.3's whole runs (the
record check compared all 22 within 2%): setup at SS +23.4 ps in func,
hold +8.8 ps at FF in capture, power 171.77 mW in func and 34.00 mW in
shift. The IR maps that ``scripts/ir_map.py`` draws from this run's voltage
files equal the committed ``handoff/ir_*`` maps byte for byte, in both
variants.

Left open
---------

The rows of ``signoff/pending`` (``layout_insertion``, ``layout_skew``,
``equiv_link_changed``), which sign-off does not judge, and the flow's
routed setup of +19.2 ps at SS against its goal of +20 ps.
