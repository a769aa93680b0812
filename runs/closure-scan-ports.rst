Closure: scan ports, group balance and the ECO's wires
=======================================================

These runs took the layout of commit 636ae23 (tap fix, b24) to the layout of
release 1.1. They address the sign-off misses that release 1.0 left open:
hold in shift at the scan and functional ports, the clock slew at the two
retiming flops, and the slew misses behind long repeated nets. All layouts
ran at 4 threads.

Causes
------

**The ECO never timed its own wires.** ``extract_parasitics`` in the router
extracts the routed wires but hands them to the timer only through SPEF. The
ECO therefore repaired hold, slew and setup on the estimates of the earlier
step. On b24's final database the same session read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Wires in the timer
     - Setup SS (ps)
     - Hold FF (ps)
   * - after extraction alone (what the ECO saw)
     - +87.2
     - -33.0
   * - after write_spef and read_spef at each corner
     - -30.2
     - +12.9

This is the cause of the discrepancy that the release 1.0 records left open
(scan_in hold +105 ps in the ECO against -163 ps in a fresh session), of the
hold cells that the ECO added for misses that did not exist, and of the slew
misses that sign-off found behind BUFx12f repeaters. The ECO and the timing
reports now read the SPEF at each corner, and the ECO reads its constraints
after the wires, so that the port budgets take their reference register from
the routed tree.

**The ECO used barred cells.** A saved step loaded by script does not set the
dont-use list. On b27, slew repair in the ECO strung three HB1xp67 delay cells
and a BUFx24 on a 200 um intake net, and setup at SS went from +12.0 to
-80.3 ps before the round's setup repair. The ECO and the shift repair stage
now set the flow's dont-use list.

**The reference register of the shift budgets.** Sign-off takes the port
budgets from one register near the mean test clock. On release 1.0 it chose
``u_clock_reset.u_stagger_retime/CLK`` (1.06 ns at SS), between groups 2 and
3. Against it, group 0 registers launch up to 0.55 ns early (output hold
-302 ps at SS on ``rpt_ready``) and the group 3 chain heads capture late
(-180 ps at SS from ``scan_in[12]``). The choice moves by half a step or more
with small changes, so no fix may rest on it. The functional outputs are now
held at 0 while ``scan_mode`` and ``scan_en`` are both 1, and each
``scan_in`` and ``scan_out`` passes a copy of its group's part of the stagger
line, so every chain takes and gives data as group 3 does.

**The group trees.** The tree builder sized each group's tree on its own. On
b26 group 3's tree came out 40 ps deeper, the group means spread 67 ps at SS,
and the ECO added 13,245 hold cells (6.42% of cell area) between the groups.
Balance buffers ahead of the earlier roots, after the tree and again in the
ECO on the routed wires, bring the means within 10 ps. They add up to 50 ps
of insertion to the earlier groups.

**The fabric root in the test modes.** In ``scan_mode`` the fabric flops take
group 0's test clock through a tree about 250 ps shorter than the core trees.
In capture their AHB outputs launched before the mean test clock, and output
hold missed by 53.5 ps at SS, 71.5 ps at TT and 80.8 ps at FF (b28). The
balance now also brings the fabric root's test input to the core means.

**Port buffers.** Placement repair took the buffer off ``rpt_valid`` on the
new netlist, and sign-off's electrical check found the port bare. The ECO
now gives every port that meets logic a kept port buffer, as it did for the
scan inputs.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 14 14 14

   * - Layout
     - Change
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold cells
     - Group means at SS
   * - b24
     - release 1.0 with the tap fix (commit 636ae23)
     - -30.2
     - +38.5 / +12.9
     - 8,988 (4.41%)
     - 411 to 429 ps
   * - b26
     - outputs held by the retimed select, scan lines, ECO on extracted
       wires, no balance
     - -31.5
     - +42.5 / +15.6
     - 13,245 (6.42%)
     - 405 to 472 ps (CTS)
   * - b27
     - outputs held from the pins, balance after the tree; the ECO padded
       ends that met hold narrowly, with barred cells
     - -140.2
     - +40.6 / +15.1
     - 10,891 (5.22%)
     - 441 to 468 ps
   * - b28
     - dont-use list and routed balance in the ECO, hold repair of missed
       ends only
     - -13.2
     - +36.2 / +14.9
     - 8,221 (4.36%)
     - 464.6 to 472.3 ps
   * - b29
     - fabric root balanced in the test modes, one layout round with a
       setup margin of 20 ps, port buffers at every bare port (commit
       17098bf)
     - +17.0
     - +15.0 / +14.2
     - 8,011 (4.22%)
     - 458.0 to 466.6 ps

Setup and hold are the flow's report on the routed layout after the ECO
(``5_6_timing``), with the SPEF read at each corner. A trial of b29 with a
second layout round went from +17.0 to -27.3 ps at SS: its slew repair
buffered nets between 80 and 100% of the slew limit on intake paths (setup
-67.3 ps before its setup repair), and the last step of that setup repair
gave back the +4.2 ps that its earlier steps had reached. The ECO therefore
ends after one layout round. Global route of b29 has 10 tracks of overflow,
and the router leaves no violation.

Sign-off on b28
---------------

``signoff run ... --only slack,electrical,clocks,placement`` on b28, with the
pending rows of release 1.0 (so the row texts in the lines are older):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 50 s
   OPEN  electrical   9 of 19 items passed, 1813 s
           fail slew/func/SS: 3 pins over; worst rebuffer1598/A 0.353 ns (at most 0.32), load_slew35556/A 0.3332 ns
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rpt_valid
   OPEN  slack        44 of 48 items passed, 1820 s
           fail setup/func/SS: -0.009315 ns, u_intake.s5_entry[64]$_DFFE_PP_/QN to u_intake.s6_size_bytes[1]$_DFFE_PP_/D
           fail output_hold/capture/SS: -0.053539 ns, u_ahb_slave.ahb_hrdata[13]$_DFF_P_/QN to ahb_hrdata[13]; 19 of 180 endpoints miss
           fail output_hold/capture/FF: -0.080846 ns, u_ahb_slave.ahb_hrdata[13]$_DFF_P_/QN to ahb_hrdata[13]; 25 of 180 endpoints miss

Shift hold closed on b28: the worst hold in shift is +14.0 ps at FF (a chain
link), and the worst output hold in shift is +356 ps at FF (``scan_out[3]``),
against -115 and -302 ps on release 1.0. The intake path that misses setup
by 9 ps crosses 200 um from the intake logic to ``s6_size_bytes`` beside the
sizer, with 160 ps in the wire alone.

On b28 the gate-level shift simulation passed (``SHIFT PASS``, 616 s), the
capture simulation printed ``CAPTURE PASS`` after 1,342 s (its wrapper then
lost the log, because the build folder was switched under it), and
``make equiv`` passed once the clock unit's check of the check swapped the
reset bypass inputs instead of changing a gate that the held scan pins make
constant.

Sign-off on b29
---------------

The whole sign-off of the functional variant ran on b29 with ``--record``
(``signoff run signoff/zastrugi_dba.toml -D variant=func -j 4 --record``),
with the pending list as it stood before the run. The shift variant's power
and IR ran alone (``--only power,ir``). Timing, worst item of each kind:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Output hold SS / TT / FF (ps)
     - Worst setup end at SS
   * - func
     - +22.5 / +157.8 / +236.7
     - +38.0 / +22.6 / +14.0
     - +153.4 / +98.3 / +67.8
     - ``u_intake.rpt_ready_q``
   * - shift
     - +281.6 / +1011.3 / +1386.9
     - +38.0 / +22.6 / +14.0
     - +573.1 / +431.1 / +345.6
     - a clock-gate SE pin
   * - capture
     - +259.4 / +916.7 / +1274.6
     - +27.5 / +20.0 / +7.7
     - +147.4 / +74.8 / +34.1
     - a clock-gate SE pin

Every timing item passes. The slack check still reads FAIL, because the
pending list that the run read kept the row of release 1.0's shift hold, and
sign-off fails a row under which nothing fails:

.. code-block:: text

   FAIL  slack        48 of 49 items passed, 4631 s
           fail pending/*: nothing fails under the pending row zastrugi_dba:slack: remove the row
   OPEN  electrical   10 of 19 items passed, 4612 s
           fail slew/func/SS: 6 pins over; worst load_slew38418/A 0.382 ns (at most 0.32), rebuffer18916/A 0.359 ns (at most 0.32)

The clocks check fails the same way on the row of the retiming flops' clock
slew, with all 15 of its items passing, and that row is removed too:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 8316 s
           fail pending/*: nothing fails under the pending row zastrugi_dba:clocks: remove the row

With the slack row removed, ``signoff run ... --only slack`` on b29 passes all
48 items (2,260 s):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 2260 s

The six slew misses lie at the far end of nets of
about 200 um between the intake (x = 14 um) and registers beside the sizer
(x = 213 um), each driven by one buffer, which the ECO's slew repair on the
routed wires does not split. Every port has its buffer.

The other checks of that run are listed in the run record "Release 1.1".
