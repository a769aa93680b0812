Closure: repeaters on the long nets, and port budgets on the balanced tree
==========================================================================

These runs took the layout of release 1.1 (b29) to b31, the layout of release
1.2. They address the one electrical class that release 1.1 left open, six
inputs over the slew limit at SS, and the setup miss at an input port that
the first layout without it showed. Synthesis, placement, the clock tree and
routing are those of b29; only the routed ECO ran again. All layouts ran at 4
threads.

Slew: cause
-----------

Every pin over the limit on b29 was the far load of a point-to-point net
between the intake, on the west edge, and registers beside the sizer, about
200 um to the east across the LLID store's SRAM row. The router takes those
nets over the SRAMs on M5 to M7 and round their pins, so their wires come to
230 to 330 um. Read on b29's final database with its extracted wires
(a diagnostic session of the ECO's loading steps, not a sign-off run):

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 24 24

   * - Far load
     - Slew SS (ps)
     - Wire (um)
     - Driver
     - Driver and load x (um)
   * - load_slew38418/A
     - 381.0
     - 283.7
     - BUFx8 (LVT)
     - 14.1 and 213.2
   * - rebuffer18916/A
     - 352.7
     - 292.7
     - BUFx12f (LVT)
     - 15.9 and 212.8
   * - rebuffer22219/A
     - 348.9
     - 287.9
     - INVx13
     - 15.2 and 212.8
   * - rebuffer20065/A
     - 335.4
     - 332.5
     - BUFx10 (LVT)
     - 214.6 and 17.2
   * - load_slew37870/A
     - 329.0
     - 308.0
     - BUFx24 (LVT)
     - 12.1 and 213.5
   * - rebuffer20699/A
     - 327.2
     - 310.3
     - BUFx16f (LVT)
     - 15.4 and 213.5

These are the six pins of sign-off's electrical check on b29 (0.382 and
0.359 ns for the first two there), so the flow's extraction and sign-off's
agree here within 7 ps. Even a
BUFx24 gives 0.329 ns: the wire's resistance, not the driver, sets the slew.
Of the 346 signal nets not driven by an SRAM whose farthest load lies over
150 um from the driver,
39 read over 256 ps (the limit less the flow's 20% slew margin). Slew repair in
the ECO sizes the driver or puts a buffer beside the load, judged on estimated
wires that are shorter than the routed ones, and so leaves each such wire as
long as it was.

Slew: fix
---------

The layout round of the routed ECO now cuts each such net before its repairs
(``flow/split_nets.tcl``): a net whose loads lie more than 120 um from the
driver, with a slew over 256 ps at one of them on the extracted wires, gets a
BUFx12f (LVT) that drives the loads beyond half the distance to the farthest,
asked for halfway between the driver and their centre, clear of the SRAMs.
That point is the LLID store's pin channel between banks 3 and 4, which the
floorplan keeps free of cells for the SRAMs' wires, so placement puts the
repeaters in the nearest free rows, above the store at y = 91 to 93 um. Each
half of such a net then runs about 180 um, and its wire is not routed round
the SRAM pins.

Two tries failed before the one that landed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Try
     - Result
   * - repeaters at every far load, the clock gates' enable pins included
     - the round stopped with an error: a clock gate is kept whole in the ECO,
       so its pins may not change nets. Loads in kept cells now stay on the
       driver.
   * - repeaters without a kept size
     - setup at SS after the round -105.0 ps, 4 slew misses: the round's
       repairs, on estimated wires, took a repeater down to BUFx2
       (``split_repeater37329``, 0.337 ns of slew and 163 ps on its routed
       half of the path from ``u_intake.u_store.group_data[109]`` to
       ``u_intake.llid_cfg_rdata[23]``). Each repeater now keeps its size
       through the round.

Slew: results on b30
--------------------

Figures from the flow's routed reports (``5_5_eco``, extraction at both
corners):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - b29 (release 1.1)
     - b30
   * - Repeaters on long nets
     - 0
     - 46
   * - Slew violations after the round (flow)
     - 6
     - 0
   * - Setup WNS at SS (flow)
     - +17.0 ps
     - +1.0 ps
   * - Hold WNS at SS / FF (flow)
     - +15.0 / +14.2 ps
     - +18.2 / +15.0 ps
   * - Cells, cell area
     - 105,630, 15,220.0 um2
     - 105,147, 15,166.5 um2
   * - Hold cells, share of cell area
     - 8,011, 4.22%
     - 8,008, 4.23%
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - Core group means at SS, spread
     - 458.0 to 466.6 ps, 8.6 ps
     - 458.0 to 469.6 ps, 11.6 ps
   * - Skew in group 2 at SS
     - 31.7 ps
     - 31.7 ps

The round's slew repair found 43 slew violations to repair on b30 against 57
on b29, and added 483 fewer cells. The flow's worst setup path moved from the
intake to the timeline (``u_sizer.req[94]`` to
``u_timeline.scan_end_gap[18]``, +1.0 ps, with three hold buffers on it), and
the round's setup repair stopped at -4.1 ps on estimated wires, where it
judged further steps to cost more area than they gained. The group root
spread is the balance of the round, which saw the groups 8.0 ps apart, under
its 10 ps tolerance, and routing put 3.4 ps more on groups 0 and 1; it is the
pending row ``layout_roots``.

Stagger step between the mean test clock arrivals of neighbouring groups
(``make clock-corners`` on b30): SS 359, 339, 362 ps; TT 237, 230, 240 ps;
FF 170, 171, 174 ps.

The project's own runs on b30: ``make shift-sim`` SHIFT PASS in 491 s,
``make capture-sim`` CAPTURE PASS (49,602 load values and 8,148 captured bits
right), ``make equiv`` passed (every part, the link and the layout netlist;
each changed copy NOT-EQUIVALENT, except the link's, which stays open), ``make
handoff`` 22 of 22 views, ``make check-layout`` passed with the insertion,
skew and root spread rows open, ``make ci-flow`` passed.

Sign-off of b30
---------------

The whole sign-off of b30's functional variant (``--record``, ``-j 4``,
commit a0a1d29) was stopped after 9,035 s, once every check but mutants had
ended, since its one miss needed a new layout. Its lines::

  PASS  electrical   19 of 19 items passed, 4438 s
  FAIL  slack        47 of 48 items passed, 4451 s
        fail setup/func/SS: -0.002444 ns (at least 0), rpt_valid to u_intake.skid_payload[69]$_DFFE_PP_/D; 1 of 35959 endpoints miss, by 0.002444 ns in all
  PASS  gatesim      24 of 24 items passed, 8278 s
  PASS  drc          3 of 3 items passed, 9035 s

Electrical passes: no slew, load or port buffer miss at any corner or mode.
The gate-level simulation passes 24 of 24 items, the scan run of the final
netlist with the bench's 1,120-cycle flush included. Lock, size, placement,
design, structure, grid, equiv, lvs, crossings, macros, rtl, bench, routing,
coverage, parasitics, corners, power, ir, exceptions, clocks, constrained,
sdc and drc pass. Slack fails on one endpoint by 2.4 ps.

Port budgets: cause
-------------------

The failing path is an input port path: ``rpt_valid`` through its port
buffer, four gates and three hold buffers to ``u_intake.skid_payload[69]``.
Its budget counts from the clock arrival at one register near the mean
arrival of ``core_clk``, which the constraints choose when they are read (in
sign-off ``u_timeline.rotate_raw[723]``, 0.477 ns at SS). The layout round of
the ECO read its constraints before balancing the group roots on the routed
wires, and the balance puts a buffer ahead of the roots of groups 0 and 1, so
the mean moved while the round kept its earlier register. Read on b30's final
database:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Constraints and where they were read
     - Worst setup SS (ps)
     - This path (ps)
   * - the round's own, read before the balance (what it repaired against)
     - +1.0
     - over +1.0
   * - the flow's, read on the final tree
     - -1.0
     - -1.0
   * - the functional mode's, read on the final tree
     - -1.4
     - -1.4
   * - sign-off (its own extraction)
     - -2.4
     - -2.4

Port budgets: fix
-----------------

The layout round reads its constraints again after the balance, sets the hold
margins on pins again, and reports slack once more on the routed tree at the
end (``flow/eco.tcl``). On b31 the round read setup at SS -11.0 ps on the
balanced tree where it had read +0.9 ps before it, so the budgets had moved by
12 ps; the round's repairs then closed it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow, ``5_5_eco``)
     - b30
     - b31
   * - Setup WNS at SS, the round's constraints
     - +1.0 ps
     - 0.0 ps
   * - Setup WNS at SS, functional constraints read on the final tree
     - -1.4 ps
     - +1.0 ps
   * - Hold WNS at SS / FF
     - +18.2 / +15.0 ps
     - +17.7 / +15.0 ps
   * - Slew violations after the round
     - 0
     - 0
   * - Cells, cell area
     - 105,147, 15,166.5 um2
     - 105,091, 15,161.8 um2
   * - Hold cells, share of cell area
     - 8,008, 4.23%
     - 7,952, 4.20%
   * - Core group means at SS, spread
     - 458.0 to 469.6 ps, 11.6 ps
     - 458.1 to 472.7 ps, 14.6 ps
   * - Clock insertion at SS, latest pin
     - 484.3 ps
     - 487.5 ps

The worst paths of b31 at SS are timeline paths: ``u_sizer.req[94]`` to
``u_timeline.scan_end_gap[18]`` (+1.0 ps with the functional constraints),
``scan_end_gap[19]`` and ``[20]``, and ``u_timeline.read_at_base[16]``
(+2.9 ps). The first three pass two or three hold buffers at their endpoint,
where hold meets by 62 to 85 ps at FF in func (the first by 58.5 ps in
capture).

A tried change that did not land
--------------------------------

b32 took hold buffers back off late paths before the round's last setup
repair: on each endpoint under the 20 ps setup margin, a buffer that hold
repair had put on the path came out where every endpoint behind it kept 15 ps
of hold with the buffer's whole delay at SS taken off. Tried on b31's final
database in a diagnostic session it took out 19 buffers and left the worst
setup at +1.9 ps (``u_timeline.read_at_base[16]``, which passes none). In the
round (21 buffers) setup read -3.6 ps on estimated wires before routing and
-37.0 ps after it, on an intake path through one of the new repeaters and a
BUFx2 that slew repair had put behind it (``split_repeater37334`` to
``load_slew37872``, 164 ps). The change was taken out, and b31 is the layout
of release 1.2. The round's setup repair stopped at -4.4 ps on estimated
wires on both layouts, where it judged further steps to cost more area than
they gain, so the flow's goal of +20 ps at SS is not met.
