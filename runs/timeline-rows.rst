Timeline SRAMs in two rows
==========================

The first routed layout kept the timeline SRAMs in four columns of four, as the
first specification drew them. Columns 1 and 2 stood back to back, a wall 33 um
wide and 86 um high that only M6 crossed, while the rotation carries half of
all bank words from one half of the banks to the other. Global routing
overflowed on 29,922 tracks, 20,682 of them on M6 over that wall, with the
tightest spot at 137% of what detailed routing can fill::

  M6              849689        529790           62.35%             3 /  0 / 20682
  Total          5610234       2239366           39.92%             9 /  3 / 29922

Routing detours then unbalanced the clock tree beside the wall: group 2 had
16 ps of skew after the tree and 160 ps after routing, which cost the rotation
paths about 150 ps and gave hold misses at both corners.

The SRAMs now stand in two rows of eight along the north and south edges
(channel-0 bank b above channel-1 bank b), with the logic in the band between
the rows. At any x the rows block M2 to M4 over 43 um of the height, and over
none of it at the pin channel between banks 3 and 4.

A second cause showed in the placement: left free, the placer took the sizer
into the west band and the grant output with it, 400 um from the grant pins
(grant output flops at x = 9 to 37 um, pins at 239 to 430 um). The sizer and
the grant output now have fences, a strip of the sizer band beside the LLID
store and a strip at the foot of the band between the rows.

Runs of the layout flow on the working tree, at SS after each stage's repair:

.. list-table::
   :header-rows: 1

   * - Layout
     - placed WNS ps
     - global route WNS / hold ps
     - overflow tracks
     - routed WNS ps, hold SS / FF ps
   * - four columns
     - -111.8
     - -233 / -120
     - 29,922
     - -220, -109 / -126
   * - two rows
     - -18.6
     - -122 / +24
     - 2,503
     - not routed
   * - two rows, fences, grant FIFO store enable, clearing fix, repair margins
     - -41.5
     - -124 / +19
     - 3,771
     - -102.5, +12 / -6

The detailed router left no violation and no unrouted net on the last layout,
which took 8.5 minutes from synthesis to GDS. The setup misses that remain are
the timeline's rotation stage (1,195 endpoints), the sizer's code-word stage
and the intake's accrual stage, all RTL.
