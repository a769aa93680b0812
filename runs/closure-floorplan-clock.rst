Closure: congestion, intake fence and group 0's clock tree
==========================================================

These runs took the frozen layout of aa7cca8 towards closure on the RTL of the
bonded full load (search start review included) and the split elapsed-time
subtraction of the intake. Each was judged at placement, after the clock tree
or at global route, and stopped there when it did not converge. The flow ran
at 4 threads.

Congestion
----------

Global route of aa7cca8 ended with 2,080 tracks of overflow, 1,503 on M6, 432
on M4 and 143 on M2. The congestion picture (``scripts/congestion_map.py``)
put it in two places: over the first LLID SRAM pair and its pin channel, and in
a column at x = 330 to 380 um in the lane band, where the rotation crosses
between the two halves of the timeline banks. The register block sat in the
band over the LLID store and most of the intake in the west band, so the
intake's wires to its SRAM channels and to the sizer crossed the SRAMs on M6,
the only horizontal layer over them.

The platform holds back a quarter of every routing layer for pin access. Cell
pins sit on M1 and are reached from M2 and M3. M4 to M7 carry through wires,
SRAM pins and straps, which global route counts already, so
``flow/grt_pre.tcl`` keeps 25% on M2, 20% on M3 and 10% on M4 to M7. On the
same placement (intake band, below) overflow fell from 3,624 to 44, and on the
final floorplan (last table) from 2,080 to the figure given there.

Intake fence
------------

An inclusive fence put the intake into its band over the store, under the
report pins, as the specification plans it. The first try, an exclusive
fence, pushed repair buffers to the band's two ends (placed WNS -226 ps); a
fence of the register block in the west band left its configuration outputs
300 um from the timeline (repair diverged at -1,738 ps). With an inclusive
intake fence alone, placement and the tree's repair improved (+26.9 and
+0.1 ps, against -8.8 and -64.4 ps), but group 0 of the scan clock tree
failed.

Groups hold equal numbers of flops, so group 0 took the west band and 170 um
of the intake band, an L with its corner at the north-west. Its tree came out
with 120 to 273 ps of skew at SS whatever was tried:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - group 0 skew at SS after the tree
     - groups 1 to 3
   * - b13
     - intake fence, root in the west band, -max_skew 30
     - 126 ps (190 ps routed)
     - 15 to 25 ps
   * - b15
     - -max_skew 50 (the builder keeps 38 ps for routing, CTS-0911)
     - 104 ps
     - 16 to 19 ps
   * - b16, b17
     - root fixed at the centre of group 0's flops, in the intake band
     - 273 ps
     - 15 to 31 ps
   * - b16 with -no_timing
     - tree built without looking at data paths
     - 108 ps
     - 21 to 34 ps
   * - b16 with the stock trunk
     - tree builder's own trunk, timed and untimed
     - 248 ps and 196 ps
     - 36 to 47 ps
   * - b18
     - no intake fence, root at the middle of the group's x range
     - 14.7 ps
     - 18 to 32 ps

The late flops in group 0 were whole leaf nets in the intake band and behind
the intake's clock gates, 120 to 300 ps after the west band. Since the fence
cost more in the tree than it gained at placement, it was taken out again.
Setup after the tree's repair was +2.4 ps on b18 (-3.8 ps on b17), and hold
+31.8 ps at SS and +14.6 ps at FF (-91.1 and -131.8 ps on b17).

Shift hold and the ports
------------------------

On b13, shift hold read -667 ps on the routed layout although the repair after
the tree had closed it. Setup repair at global route times the layout
constraints, which align the group clocks, and removed the shift-only hold
cells as idle delay. Global route now keeps every buffer.

The ECO's shift round then put hold cells of up to 660 ps on ``rpt_ready`` and
the grant outputs, which broke their func budgets by 486 to 668 ps. A port
register of group 0 launches about 1.5 stagger steps (550 ps at SS) before the
mean arrival that the port budgets count from, and the report and grant ports
keep only 320 to 410 ps of their cycle in func. Shift repair, in the flow and
in the ECO, now leaves the report, grant and MPCP time port paths alone
(``flow/port_paths.tcl``). Their remaining shift hold is listed as open.

Hold cells
----------

``make hold-classes`` on aa7cca8 gave 6,703 of the 11,207 hold cells (604.6 of
964.5 um2, 4.2% of cell area) at SRAM inputs, 1,788 on logic, 1,774 on chain
links and 231 at output ports. Repair had kept 50 ps at the SRAM pins on top
of the models' own 50 ps hold, which is flat at both slews and derated 10% in
sign-off. With 20 ps there, b13 routed with 5.98% hold cells.

Not run
-------

None of these layouts went through a whole sign-off. b12 to b17 used working
trees that are not commits of their own; the settings that stayed are in the
commits that follow them.
