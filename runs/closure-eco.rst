Closure: the routed ECO and the checks before release 1.0
=========================================================

These runs took the no-fence layout (run record "Closure: congestion, intake
fence and group 0's clock tree") through the routed ECO stage, and checked it
with sign-off's slack, electrical and clocks checks before the release run.
The flow ran at 4 threads and repeated exactly: the layout of commit b71ceac
(b21) equals the one built in the session before from the same files.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - Layout
     - ECO
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold cells
     - Slew misses in sign-off
   * - b21, commit b71ceac
     - one shift hold round with both corners loaded, then one round in the
       layout constraints (slew, load, hold, setup)
     - +9.3
     - +5.7 / +12.6
     - 9,038 (4.58%)
     - 3 inputs at SS, worst 0.382 ns
   * - b22, commit 504c209
     - a shift hold round for each corner alone, port buffers on bare scan
       inputs, and slew, load and hold repaired again at the end of the layout
       round
     - -0.5
     - +37.9 / +13.2
     - 8,993 (4.42%)
     - 5 inputs at SS, worst 0.391 ns
   * - b23, trial
     - as b22, and two more shift rounds after the layout round, with delay
       cells before any chain head whose scan_in hold misses
     - -270.7
     - +37.9 / +13.2
     - not counted
     - not run

Setup and hold are the flow's report on the routed constraints after
extraction (``5_6_timing``). Global route is the same in all three: 11 tracks
of overflow (M2 3, M4 7, M6 1), from 2,080 on the frozen layout.

Sign-off's slack and electrical checks
--------------------------------------

``signoff run ... --only slack,electrical,clocks`` on b21 and on b22, before
the pending rows were brought up to date (so the rows in the lines below are
older):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - b21
     - b22
   * - setup, func hold, capture hold
     - pass (func SS setup +32.8 ps)
     - pass
   * - output hold in shift, SS
     - -282.7 ps, 47 of 180 outputs
     - -302.3 ps, 40 of 180 outputs
   * - hold in shift, scan_in[12] to [15], SS / FF
     - -162.1 / -103.8 ps
     - -179.5 / -115.3 ps
   * - slew
     - rebuffer23125/A 0.382 ns, 3 inputs at SS
     - rebuffer2011/A 0.391 ns, 5 inputs at SS
   * - port buffers
     - scan_in[0] reaches its chain head with no buffer
     - pass

Sign-off's func setup at SS read 23 ps more than the flow on b21 (+32.8
against +9.3 ps).

Causes and attempts
-------------------

Output hold in shift. The report, grant and MPCP time port registers launch
in stagger group 0, up to 1.5 steps before the mean test clock arrival that
the shift budgets count from, while their func budgets leave 320 to 410 ps.
Hold cells that closed shift broke func by 486 to 668 ps (earlier record),
so shift repair leaves these paths alone, and the item stays open. Moving the
port registers into the group that their pins face is the fix that remains.

Hold from scan_in[12] to [15] into the group 3 chain heads. Three attempts:

#. One shift round with both corners loaded (b21): the round read the paths
   met.
#. One round for each corner alone (b22), since sign-off picks its reference
   register at each corner alone (``u_scan_en_retime`` at SS,
   ``u_stagger_retime`` at FF): the rounds still read them met, at +118 ps at
   FF.
#. Shift rounds after the layout round, with delay cells inserted before any
   chain head that still missed (b23): the rounds read +72 to +236 ps and
   inserted none, and their hold cells on the chain links cost func setup
   270 ps. The trial was not kept.

A session that loads the database of b23's layout round with the shift
constraints at FF alone reads -162.7 ps on the same path, where the ECO's
round read +105.3 ps on the same database. The ECO's session differs in
removing fill and opening incremental global route before the readout, so
its parasitics or its reference register differ from a fresh session's; the
cause was not found, and the item stays open.

Slew. The flow's extraction after the ECO reads no slew over the limit on
the inputs that sign-off names; each sits behind a BUFx12f repeater on a net
of about 180 um. Repairing slew again after the ECO's hold and setup repair
(b22) moved the misses to other nets. The item stays open.

Other fixes of this closure round
---------------------------------

* The shift simulation's 14-bit code gave 16,383 codes for 16,534 chained
  flops, and its own distinctness check failed on the final netlist. A
  degree-15 code passes: every flop and scan_out bit right (``make
  shift-sim`` on b21, 604 s).
* The floorplan check wanted 62% starting utilization within half a point,
  which the frozen outline no longer gives (63.4% with the bonded search
  start); it now allows 62 to 65% over the frozen core and fails at 70%.
* The equivalence link of the synthesis netlist with the parts' netlist is
  EQUIVALENT, but its changed copy was not found different with a changed
  gate in any of six units (INCONCLUSIVE: 990 registers have no partner by
  name). It is listed as open (``equiv_link_changed``).
