Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow
corner (SS) for setup and at SS/FF for hold, with 5% derates and the
specification's uncertainty; "before repair" means the placed database before
the flow's timing repair. Each record below gives the paths, the cause and
the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 8 8 14 20

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement, 7 lanes, before the intake retime
     - placed, after repair
     - -350
     - -79.6
     - +21.8
     - n/a
     - n/a
     - 9,918 (synth, 6 lanes)
     - `first-placement.rst`_
   * - cc0f20b, 8 lanes
     - placed, before repair
     - -482
     - -176.9
     - +19.2 / -0.9
     - n/a
     - n/a
     - 11,085 (synth)
     - `placement-8-lanes.rst`_
   * - bench on the whole RTL
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-horizon.rst`_
   * - first mutant run
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-first.rst`_
   * - f216c4c, mutants with the scan run
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-scan.rst`_

   * - four timeline columns, routed
     - routed, extracted
     - -220
     - -240.4
     - -109 / -126
     - 29,922
     - 0
     - 14,408
     - `timeline-rows.rst`_
   * - two timeline rows, fences
     - routed, extracted
     - -102.5
     - -57.0
     - +12 / -6
     - 3,771
     - 0
     - 14,382
     - `timeline-rows.rst`_
   * - aa7cca8, frozen RTL
     - routed, extracted
     - +1.2
     - 0
     - -0.3 / -4.8
     - 2,080
     - 0
     - 14,388
     - `first-full-pass.rst`_
   * - aa7cca8, whole sign-off, func
     - sign-off
     - -7.0
     - -0.012
     - see record
     - n/a
     - pass
     - 14,388
     - `first-full-pass.rst`_
   * - 7f6b63c, search start for the bonded full load
     - placed, after repair
     - -25.3
     - -0.061
     - +21.7 / +1.7
     - n/a
     - n/a
     - 13,655
     - `bonded-full-load.rst`_
   * - 01a7583, floorplan regions of the current netlist
     - placed, after repair
     - +41.8
     - 0
     - +14.6 / +3.8
     - n/a
     - n/a
     - 13,849
     - `floorplan-regions.rst`_
   * - b10 layout, clocks check with stagger offsets
     - sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `stagger-offsets.rst`_
   * - b9e0bb1, denser M9 grid
     - routed, extracted
     - +1.3
     - 0
     - +0.9 / -4.7
     - 2,080
     - 0
     - 14,388
     - `power-grid-m9.rst`_
   * - b18, no intake fence, group roots at the middle of each group
     - after the tree's repair
     - +2.4
     - 0
     - +31.8 / +14.6
     - n/a
     - n/a
     - n/a
     - `closure-floorplan-clock.rst`_
   * - b21, b71ceac, routed ECO
     - routed, ECO, extracted
     - +9.3
     - 0
     - +5.7 / +12.6
     - 11
     - 0
     - 14,902
     - `closure-eco.rst`_
   * - b22, 504c209, ECO shift rounds one corner each
     - routed, ECO, extracted
     - -0.5
     - -0.0006
     - +37.9 / +13.2
     - 11
     - 0
     - 14,904
     - `closure-eco.rst`_
   * - b23, trial, shift rounds after the layout round
     - routed, ECO, extracted
     - -270.7
     - -6.4
     - +37.9 / +13.2
     - 11
     - 0
     - n/a
     - `closure-eco.rst`_
   * - 433ff91, release 1.0, sign-off func
     - routed, ECO, sign-off extraction
     - +21.3
     - 0
     - +37.6 / +12.5 (func), -302 (shift)
     - 11
     - 0
     - 14,904
     - `release-1.0.rst`_
   * - b26, outputs held by the retimed select, ECO on extracted wires
     - routed, ECO, extracted
     - -31.5
     - -0.5
     - +42.5 / +15.6
     - 23
     - 0
     - 15,313 (13,245 hold cells)
     - `closure-scan-ports.rst`_
   * - b27, outputs held from the pins, roots balanced after the tree
     - routed, ECO, extracted
     - -140.2
     - -1.1
     - +40.6 / +15.1
     - 26
     - 0
     - 15,313
     - `closure-scan-ports.rst`_
   * - b28, ECO with the dont-use list and the routed balance
     - routed, ECO, extracted
     - -13.2
     - -0.02
     - +36.2 / +14.9
     - 26
     - 0
     - 15,174
     - `closure-scan-ports.rst`_
   * - b28, sign-off slack, electrical, clocks and placement
     - routed, ECO, sign-off extraction
     - -9.3
     - -0.01
     - +14.0 (shift FF), -80.8 (capture output FF)
     - 26
     - 0
     - 15,174
     - `closure-scan-ports.rst`_
   * - b29, 17098bf, fabric root balanced, one layout round in the ECO
     - routed, ECO, extracted
     - +17.0
     - 0
     - +15.0 / +14.2
     - 10
     - 0
     - 15,220
     - `closure-scan-ports.rst`_
   * - 17098bf, release 1.1, sign-off func
     - routed, ECO, sign-off extraction
     - +22.5
     - 0
     - +38.0 / +14.0 (func), +14.0 (shift FF), +7.7 (capture FF)
     - 10
     - 0
     - 15,220
     - `release-1.1.rst`_
   * - a0a1d29, b30, repeaters on the long nets, sign-off func (stopped
       before mutants)
     - routed, ECO, sign-off extraction
     - -2.4
     - -0.0024
     - +38.0 / +14.0 (func), +14.0 (shift FF), +9.5 (capture FF)
     - 10
     - 0
     - 15,167
     - `closure-long-nets.rst`_
   * - b32, hold cells taken off late paths (not landed)
     - routed, ECO, flow extraction
     - -37.0
     - -0.090
     - +19.3 / +8.2 (flow, ECO margins)
     - 10
     - 0
     - n/a
     - `closure-long-nets.rst`_
   * - 167f6e7, b31, release 1.2, sign-off func
     - routed, ECO, sign-off extraction
     - +9.0
     - 0
     - +38.0 / +14.0 (func), +14.0 (shift FF), +8.4 (capture FF)
     - 10
     - 0
     - 15,162
     - `release-1.2.rst`_
   * - 78fc6dd (files of 167f6e7), b31, release 1.2, sign-off func
       ``--release``
     - routed, ECO, sign-off extraction
     - +9.0
     - 0
     - +38.0 / +14.0 (func), +14.0 (shift FF), +8.4 (capture FF)
     - 10
     - 0
     - 15,162
     - `release-1.2.rst`_
   * - 729fbbe (files of 167f6e7), b31, release 1.2, sign-off shift
       ``--release``
     - routed, ECO, sign-off extraction
     - +9.0
     - 0
     - +38.0 / +14.0 (func), +14.0 (shift FF), +8.4 (capture FF)
     - 10
     - 0
     - 15,162
     - `release-1.2.rst`_
   * - 5ef2440 (files of 167f6e7), clean checkout, ``make signoff`` with
       ``--release``, func and shift
     - routed, ECO, sign-off extraction
     - +9.0
     - 0
     - +38.0 / +14.0 (func), +14.0 (shift FF), +8.4 (capture FF)
     - 10
     - 0
     - 15,162
     - `make-signoff-1.2.rst`_
   * - b31's final database, clock trim by threshold voltage (not landed)
     - routed, ECO, flow extraction
     - -1.2 (all 25 swaps), +0.05 (guarded)
     - n/a
     - +17.7 / +8.2 (flow, ECO margins), unchanged
     - 10
     - n/a
     - n/a
     - `closure-clock-trim.rst`_

   * - b40 to b43, bumps on a 50 um pitch (b40 sign-off ir failed)
     - routed, ECO, flow extraction
     - +11.4, -17.1, +16.6, +19.2
     - 0, -0.02, 0, 0
     - +23.1 / +15.0 (b40), +23.7 / +14.8 (b43)
     - 19 (b43)
     - 0 (b43)
     - 14,938 (b43)
     - `grid-50um-bumps.rst`_
   * - 3096b68 (b45, rebuilt as b47), release 1.3
     - routed, ECO, sign-off extraction
     - +23.4
     - 0
     - +38.5 / +14.2 (func), +14.2 (shift FF), +8.8 (capture FF)
     - 19
     - 0
     - 14,938
     - `release-1.3.rst`_
   * - e856c73, ``make signoff`` from a clean checkout (release 1.3)
     - routed, ECO, sign-off extraction
     - +23.4
     - 0
     - +38.5 / +14.2 (func), +14.2 (shift FF), +8.8 (capture FF)
     - 19
     - 0
     - 14,938
     - `make-signoff-1.3.rst`_
   * - 19ef1f2, a core reset in a crossing write at fabric periods of 2.5 to 200 ns
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `fab-clock-lowest.rst`_

Cell counts by unit and the choice of SEARCH_LANES are in `cell_counts.rst`_.

.. _first-placement.rst: first-placement.rst
.. _placement-8-lanes.rst: placement-8-lanes.rst
.. _bench-horizon.rst: bench-horizon.rst
.. _mutants-first.rst: mutants-first.rst
.. _mutants-scan.rst: mutants-scan.rst
.. _cell_counts.rst: cell_counts.rst
.. _timeline-rows.rst: timeline-rows.rst
.. _first-full-pass.rst: first-full-pass.rst
.. _bonded-full-load.rst: bonded-full-load.rst
.. _floorplan-regions.rst: floorplan-regions.rst
.. _stagger-offsets.rst: stagger-offsets.rst
.. _power-grid-m9.rst: power-grid-m9.rst
.. _closure-floorplan-clock.rst: closure-floorplan-clock.rst
.. _closure-eco.rst: closure-eco.rst
.. _release-1.0.rst: release-1.0.rst
.. _closure-scan-ports.rst: closure-scan-ports.rst
.. _release-1.1.rst: release-1.1.rst
.. _closure-long-nets.rst: closure-long-nets.rst
.. _release-1.2.rst: release-1.2.rst
.. _closure-clock-trim.rst: closure-clock-trim.rst
.. _make-signoff-1.2.rst: make-signoff-1.2.rst
.. _grid-50um-bumps.rst: grid-50um-bumps.rst
.. _release-1.3.rst: release-1.3.rst
.. _make-signoff-1.3.rst: make-signoff-1.3.rst
.. _fab-clock-lowest.rst: fab-clock-lowest.rst
