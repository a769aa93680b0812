Floorplan regions of the current netlist
========================================

The region widths in the design specification were estimates made before
synthesis. The floorplan script now derives them from the synthesized area of
each unit, inside the outline frozen at 440.208 x 108.000 um. This run of
``make place`` on commit 01a7583 (4 threads, 2 minutes 4 seconds, its own
build folder) took the current RTL, with the search start of 7f6b63c, through
synthesis, floorplan and placement, to give the figures that the
specification and the integration notes now quote::

  Outline from this netlist's area 441.450 x 110.160 um, kept at the frozen 440.208 108.000 um
  Cells 13135 um2 (scan flops counted), macros 24 of 17014 um2
  Utilization of cells and macros over the core 63.4%
  West band 22.0 um, LLID store 169.8 um, sizer band 26.6 um, timeline 221.9 um
  Intake band 19.0 um high holds 1423 of 1423 um2 of intake cells
  pin channels 19.43 um
  sizer         3986 cells in 200.81 2.16 212.58 110.16
  grant_out     1906 cells in 238.15 28.89 430.71 32.40
  intake        8159 cells in 24.14 91.26 194.81 110.16
  north 130 pins from   24.14 to  194.81 um
  north  32 pins from  194.81 to  238.14 um
  south 130 pins from  238.14 to  430.68 um
  west   34 pins from    0.00 to   33.70 um
  west    5 pins from   33.70 to   61.78 um
  west   90 pins from   61.78 to  112.32 um
  VDD bumps: 18
  VSS bumps: 18

.. list-table::
   :header-rows: 1

   * - Region
     - Planned width (um)
     - This run (um)
   * - West band
     - 30
     - 22.0
   * - LLID store
     - 190
     - 169.8
   * - Sizer band
     - 45
     - 26.6
   * - Timeline
     - 165
     - 221.9

The west band takes its least width, two 6 um halos and a 10 um band. The LLID
store is its eight SRAMs and three 12 um pin channels. The 10 um end gaps that
the plan counted in the store are now the halos of the two neighbouring bands.
The timeline holds 9,104 of the 13,135 um2 of cells, so the share of free width
by area gives it the most.

Placement put the four core clock roots at the centre of their groups' flops
and left the groups at these spans::

  group 0: x    2.16 to  203.80 um,  4136 flops
  group 1: x  203.80 to  269.10 um,  4134 flops
  group 2: x  269.10 to  355.76 um,  4132 flops
  group 3: x  355.76 to  442.37 um,  4132 flops
  core root 0 at 72.35 91.66 um
  core root 1 at 229.78 53.87 um
  core root 2 at 308.28 56.02 um
  core root 3 at 399.42 57.78 um

Group 0's centre lies on the LLID store, so its root moves up into the intake
band. Detailed placement then moves it out of the intake fence again, to
21.5, 100.7 um, and timing repair to 16.0, 98.8 um, in the west band. This is
the place that the root placement was written to avoid, because it left the
intake band's flops 120 ps later than the west band's. The intake fence is the
likely cause, since the root joins no group. It is not fixed here.

.. list-table:: Placed timing at SS and FF
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS
     - Hold SS / FF
   * - before repair
     - -125.3 ps / -38.6 ns
     - +14.6 / -7.4 ps
   * - after repair
     - +41.8 ps / 0
     - +14.6 / +3.8 ps

Not run: the clock tree, routing and sign-off of this netlist, and the
floorplan check.
