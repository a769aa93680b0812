Mutant run with the scan run
============================

``signoff run signoff/zastrugi_dba.toml --only design,bench,mutants -j 2`` on
commit f216c4c took 12 minutes. Both draws now pass::

  PASS  mutants  all: 93.333 % (at least 85), 28 of 30 caught
                 control: 95 % (at least 70), 19 of 20 caught

Cause
-----

The whole sign-off of the frozen RTL left five survivors in the draw over all
modules. Four sat in the scan and clock structure. No run used ``scan_mode``
with checks, and the kit's hold buffer, of which the stagger lines are made,
had no delay in simulation, so the four group test clocks were one signal and
the stagger select had nothing to select. Bit 11 of an LLID entry is a
reserved bit, which every write forces to 0, so the SRAM bypass of that bit
could only show a 1 that came from the power-up value of the write data.

Fix
---

The sign-off configuration gives ``HB4xp67_ASAP7_75t_R`` its typical delay of
65 ps in simulation, so group g runs about g x 260 ps behind ``scan_clk``
while the stagger select is 1. The new ``+test=scan`` run then checks the test
modes at the ports:

* In capture, LLID reads through an AHB master on ``scan_clk`` return the
  intake's write data from every bank, and map reads return the timeline's
  idle write data of 0. The LLID reads come first after power-up.
* The fall of ``rpt_ready`` (group 1) and ``gnt_valid`` (group 2) after a
  reset pulse lies on the ``scan_clk`` edge in capture and 0.265 and 0.525 ns
  behind it in shift.
* SE opens the clock gates one edge after ``scan_en`` rises up to 0.5 ns after
  the fall of ``scan_clk``, and two edges after when it rises 1.0 ns after,
  which places the retiming on the falling edge of the group 3 test clock.
* SE stays 0 in func with ``scan_en`` high, and ``scan_out`` is 0 in func. After
  a flush in shift, ``scan_out`` stays 0 where the tails are tied off (RTL and
  synthesis netlist) or alternates on every chain (routed netlist).

The config run now reads all 32 bits of CTRL, STATUS, LEAD, HORIZON_GUARD and
FAB_STATUS, and a monitor in every run holds channel-1 searches and grants to
at least 44 TQ.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Survivor
     - Frozen RTL
     - This run
     - Caught by
   * - ``zdba_sram_256x128.sv:37`` bank 6 ``rdata[11]`` stuck at 0
     - survived
     - caught
     - ``+test=scan``
   * - ``zdba_delay_line.sv:15`` group 3 ``tap[7]`` stuck at 1
     - survived
     - caught
     - ``+test=scan``
   * - ``zdba_clock_reset.sv:65`` ``stagger_sel_n`` inverted
     - survived
     - caught
     - ``+test=scan``
   * - ``zdba_scan_out_gate.sv:9`` ``scan_mode`` inverted at chain 0
     - survived
     - survived
     -
   * - ``zdba_search_lane.sv:77`` lane 5 channel 1, mask bit 49 stuck at 0
     - survived
     - survived
     -
   * - ``zdba_timeline.sv:544`` ``do_continue`` stuck at 1 (control)
     - survived
     - survived
     -

Each new check was seen to fail on a scratch copy of the RTL with the mutant
applied by hand, and the channel-1 check on a sizer and model that both took
100 bytes per TQ on one channel (a 43 TQ search on channel 1).

What stays
----------

The three survivors change no output that a legal input can reach:

* The scan output gate ANDs ``scan_mode`` with a tail that the RTL ties to 0
  until the layout stitches the chains, so its output is 0 with or without
  the inversion. The staggered shift simulation of the routed netlist covers
  the gate.
* The lane mutant clears the start at bit 49 of a channel-1 word for runs of
  at most 15 TQ. Channel 1 is searched only for modes 3 and 4, whose shortest
  grant is one LDPC codeword of 2,160 line bytes at 50 bytes per TQ, or 44 TQ.
  The monitor in every run asserts that bound.
* The timeline writes the base flags at every read edge, and they are used
  only in the cycle after a read edge. The mutant also rewrites them at edges
  without a read, whose next cycle carries no valid window, so no output
  changes. This rests on reading the RTL, not on a proof.

Netlists
--------

The scan run was also simulated by hand on the flattened routed netlist of
the last whole sign-off, from zeros, ones and two random starts. The first
attempt failed from random starts with ERROR responses in capture. The two
retiming flops have no reset, so SE can be high at the first capture edge,
and one shift step scrambled the AHB slave. The run now gives ``scan_clk`` two
cycles with ``scan_en`` low before ``scan_mode`` rises, as a tester must, and
then passes on every start. That netlist has the hold buffers inlined without
delay, so the staggered clocks on a netlist are left to sign-off's gate-level
simulation, which was not run here.
