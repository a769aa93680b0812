==========================
Zastrugi-DBA design review
==========================

The plan of Zastrugi-DBA was reviewed four times by readers who had only the
requirements and the plan, and who worked concrete cases through it. The third
review covered the start of a search after the resume entries changed, and the
fourth the scan port changes of closure. Every
fault they could show is listed below with its fix and the test or run that
covers it. Bench runs are named by their plusarg (``+test=NAME``). The
Zastrugi-DBA design specification carries every fix.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Read, rotate, evaluate with merge, and write each took one cycle, and
       the lane and SRAM registers that were also asked for stretched the
       read-to-read interval to 5 to 7 cycles. Evaluation, merge, mask and
       port muxing in one cycle came to about 55 gate levels against 22.
     - serious
     - Evaluation, merge and mask are separate stages. A search writes five
       edges after its read, the next search reads four edges after it and
       gets the pending span forwarded. Latency was planned at 12 cycles and
       is now 13 (see Later findings).
     - ``+test=workload``, ``+test=latency``, setup at SS in sign-off
   * - An AHB write of an LLID's RTT landing between the intake's read and
       write of that entry was undone while AHB saw OKAY, and two reports for
       one LLID in adjacent cycles spent the same credit twice.
     - serious
     - Every LLID access goes through one read-modify-write pipeline, and an
       access on an LLID in flight waits for its write-back.
     - ``+test=config`` (collisions in every relative cycle),
       ``+test=backpressure`` (back-to-back reports on one LLID)
   * - With a 32 TQ guard and now = 6,440 the horizon wrapped into words 99
       and 100, which clearing erased later, and an unsigned maximum chose a
       start inside the lead time when now + LEAD wrapped past 2^32.
     - serious
     - The horizon ends by word w_now + 1023 less the guard, and every time
       comparison is a signed 32-bit difference.
     - ``+test=horizon`` (small guards, wrap of ``mpcp_time``) with the
       overlap scoreboard
   * - Every search started at now + LEAD, so with L = 128 and 6 lanes
       request k needed ceil(k / 3) windows, and 30 grants took 255 cycles.
     - serious
     - Each channel keeps a first-free pointer that a grant written at it
       advances, and the search starts at the latest of it and now + LEAD.
     - ``+test=workload``
   * - An either-channel 50G request had to finish a pass of channel 0, up to
       a full sweep, before channel 1 could be compared.
     - serious
     - Every lane evaluates both channels side by side with a carried run
       each, and the choice follows the merge.
     - ``+test=channels`` (one channel full and the other free, both ways)
   * - In staggered shift, a clock gate in group 3 fed from group 0 needed
       about 930 ps of hold delay at SS, ``scan_in`` and ``scan_en`` reached
       group 3 up to 375 ps before its clock, and ``scan_en`` was timed in no
       mode.
     - serious
     - ``scan_en`` is retimed on the falling edge of group 3's clock and
       drives every SE pin. Shift cuts scan-flop D pins and clock-gate enables
       with a written reason. Chain heads in groups 1 to 3 get delay cells, and
       a repair stage after the clock tree times shift.
     - hold in shift at SS and FF, gate-level staggered shift simulation
   * - The maps were never initialized. An all-ones start gave no fit for over
       1,000 cycles, and a four-state run left ``gnt_valid`` unknown.
     - serious
     - After a core reset both maps are cleared and every LLID disabled, with
       ``rpt_ready`` low and core accesses ending with ERROR until done.
     - ``+test=resets``, gate-level simulation from all-ones and random
       states, four-state reset simulation
   * - In shift, the port registers of groups 0 and 3 sat 375 ps from the mean
       clock arrival, beyond the 250 ps allowed, and a scanned stagger-select
       flop would take scan data while shifting.
     - serious
     - The later groups' head and tail registers are listed as offsets with the
       stagger as reason, and the clock-control flops are not scanned. The
       claim that ``scan_en`` held by case analysis fails a check was not
       taken, because its values differ between modes.
     - clock and constraint checks in sign-off
   * - Eight 16.72 x 84 um SRAMs with pins on one edge, in facing pairs with
       5 um halos, needed 184 to 201 um against the 180 um planned.
     - serious
     - The SRAMs stand back to back, flush with the south edge, with
       routing-only pin channels, and the intake logic sits above them. The
       region widths were derived again.
     - floorplan check script, first placed run
   * - The 171-cycle sweep at 6 lanes had no goal, and the cell ceiling of
       164,000 is twice the planned size.
     - minor
     - A sweep goal of 171 cycles is locked. The ceiling stays, because
       synthesis settings alone move the count by half. The planned size is
       reached through ``SEARCH_LANES`` and kept under 110,000 cells.
     - ``+test=sweep``, cell count at the first synthesis
   * - The IR analysis used the workload run's mean power, about a quarter of
       its full-load power, because most of the run is configuration.
     - serious
     - The workload run marks its full-load window, and the power analysis is
       limited to it. Shift has its own variant and run.
     - ir check in both power variants

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With N = 6, word 0 granted up to bit 59 and L = 600, the fit starting
       at quantum 60 was found in the second window while the first word's old
       bits were gone, and words 0 and 8 needed two writes to bank 0.
     - serious
     - Grants are limited to 448 TQ (the sizer clamps and sets
       STATUS.clipped), so a span covers at most 8 words, one per bank, written
       at one edge. The merge keeps the old word in which a carried run
       starts, interior words are written as all ones, and the previous span
       is forwarded into the next search's first read.
     - ``+test=horizon`` (long grants), overlap scoreboard in every run
   * - With LEAD at 1,000 TQ and an RTT of 12,500 TQ, a search from now +
       LEAD gave a start 11,500 TQ in the past, and a search from each
       LLID's own RTT defeated the first-free pointer.
     - serious
     - The map holds arrival times and the start is arrival less RTT. One
       LEAD serves every LLID, and software keeps it at or above the largest
       RTT plus GATE delivery time.
     - ``+test=horizon`` (unequal RTTs)
   * - After a core reset the cleared map could book quanta that a grant
       sent before the reset still held at its ONU, for up to 1.05 ms.
     - serious
     - After the clear, ``rpt_ready`` stays low until ``mpcp_time`` has
       advanced 65,536 TQ (STATUS.quiet), so every earlier grant has passed.
     - ``+test=resets``
   * - In capture the SRAM outputs were unknown, so the bank muxes and
       rotators could not be tested, and logic ending at SRAM inputs was not
       observed.
     - serious
     - In ``scan_mode`` each SRAM wrapper's read data is its write data input.
       The bypass mux is counted in the budgets of edges 3 and 10. The logic
       that drives only SRAM addresses and enables stays unobserved.
     - capture timing in sign-off, gate-level scan simulation
   * - A bonded grant placed after channel 0's first-free pointer left a
       30 TQ gap that no 60 TQ request could fill, so channel-0 requests
       needed ever more windows and the interval rose above 4 cycles.
     - serious
     - Each channel keeps four resume entries by length class (1 to 63, 64 to
       127, 128 to 255, 256 to 448 TQ). A single-channel request starts at the
       latest one that applies to its length.
     - ``+test=workload`` (mixed lengths), ``+test=channels``

Later findings
==============

These came from the first placed run and the first runs of the top-level
testbench against the whole RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The LLID SRAM output, its bank mux across the 190 um store and the
       32-to-1 profile selection missed the slow corner by 350 ps after
       placement (1,206 ps against 856 ps).
     - serious
     - The raw entry is registered straight behind a one-hot bank mux, and
       the profile read and elapsed time move to edge 4. Latency becomes 13
       cycles, which is the bar, with no spare left.
     - placed setup at SS, ``+test=latency``
   * - With ``mpcp_time`` advancing 32 TQ a cycle, a grant started at the
       end of the previous grant on its channel, up to 256 TQ before the
       report time plus LEAD, because the start candidates use a base that
       is a few cycles old.
     - serious
     - A base registered at the search's first read masks every quantum below
       it in the rotation stage, so the effective start is never below the
       current time plus LEAD. Stale pointers remain lower bounds.
     - ``+test=horizon``
   * - A full load in which one LLID in eight is bonded gives a mean grant
       interval of 9.8 cycles, because bonded requests start from the
       first-free pointers only and leave gaps that later searches must
       sweep past.
     - moderate
     - The leftover of a gap behind a bonded grant held the first-free
       pointer for good, and either and bonded requests, and any request
       shorter than its class's latest entry, started there (24.4 cycles with
       the workload's mix). Each class now also keeps the entry of its
       shortest request, and either and bonded requests start from both
       channels' resume entries. The interval is 4.0 cycles.
     - ``+test=workload`` (one LLID in eight bonded)
   * - A transfer in the first two ``fab_clk`` cycles after ``fab_rst_n``
       rises is ignored with OKAY, because the slave is still in its
       synchronized reset.
     - minor
     - The interface specification requires the bus to stay idle for three
       ``fab_clk`` cycles after ``fab_rst_n`` rises.
     - ``+test=resets``
   * - With the timeline SRAMs in four columns of four, the two middle
       columns stood back to back as a wall that only M6 crossed, while the
       rotation carries half of all bank words across it. Global routing
       overflowed on 29,922 tracks, and the clock tree beside the wall lost
       its balance in routing (skew 16 ps after the tree, 160 ps after
       routing).
     - serious
     - The timeline SRAMs stand in two rows of eight along the north and
       south edges, with channel-0 bank b above channel-1 bank b, and the
       logic in the band between the rows.
     - global route and clock report of the layout flow
   * - Under full load with ``mpcp_time`` advancing 32 TQ a cycle, clearing
       got one edge in four and cleared one word at a time, so it fell up to
       905 words behind. The lagging clear pulled the horizon in, and a
       search whose fit ended at the horizon returned no fit.
     - serious
     - Clearing zeroes eight words at one edge, one in each bank, whenever
       all eight lie behind ``now``.
     - ``+test=horizon`` (fit at the horizon after a fast-time load)
   * - Every write is stored in the grant output FIFO's free slot whether or
       not the output register takes the grant, so the store's enables no
       longer wait for ``gnt_ready``, whose input budget left 480 ps for the
       enables of 512 flops.
     - minor
     - Only the write pointer decides whether the slot was taken.
     - ``+test=backpressure``, global route timing
   * - The chain stitch reconnected every input of the scan_out gates that
       was not on the scan_mode port net, and the gates see scan_mode through
       a buffer, so in func every scan_out followed its chain tail.
     - serious
     - The stitch replaces only the input that a tie cell drives.
     - equivalence of the layout netlist, shift simulation
   * - Repair removed the hold buffers of the stagger delay lines, which are
       on the dont-use list, so all group test clocks arrived together and
       shift lost its stagger.
     - serious
     - The delay line cells are kept from the floorplan on.
     - shift simulation (stagger step), clock report of every corner
   * - In shift, the port registers lie in all four stagger groups, so 67 of
       160 sit more than 0.25 ns from the mean test clock arrival.
     - moderate
     - Every register at a port in shift and every chain head and tail is
       listed as an offset with its group's stagger delay, generated from the
       routed netlist and checked in CI against the committed list.
     - sign-off clocks check

Review of the search start
==========================

The cases assume N = 6, an empty map and base = 0.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Sixteen back-to-back 50 TQ requests on channel 0 were taken to leave
       F_0 at 50, because F_c moved only on a grant at the start its search
       had used. A 28 TQ bonded request then started at 50 and fit in window
       2, and every later round fell further behind.
     - serious
     - The RTL already compares p with F_c as it stands at the update edge, so
       F_0 follows the sixteen grants to 800 and the bonded request fits its
       first window. The specification had stated the older rule and now
       states the RTL's. F_c is also advanced by a grant at or before base,
       which it trails for one edge after a time step. Both compares run in
       parallel, and the first_free endpoints keep +161.6 ps at SS after
       placement. Bonded resume entries were not added, because a model of
       the start rule with this update gave no window-1 fit in the reviewed
       workloads.
     - ``+test=workload`` (4.000 cycles). No run places a grant at base in
       the edge where F_c trails it.
   * - A request to an idle scheduler after that burst started at F_0 = 50
       and fit in window 2, 15 cycles after its report.
     - serious
     - With F_0 at 800 the case fits in 13 cycles. F_c still stays at base
       once base passes a free gap in front of a booked span, and an idle
       request that starts at F_c then sweeps that span. The specification
       gives the latency as 13 cycles plus one for each window past the
       first. A merge flag that would restore F_c, and class entries on the
       idle path, are not built.
     - ``+test=latency`` (13 cycles). The stuck pointer is open.
   * - Two back-to-back 200 TQ requests on one channel fit windows 0 and 1,
       and a 448 TQ request never fit window 0, so "every request fits its
       first window" had no bound on length.
     - serious
     - The specification states the condition (S mod 64) + (p - S) + L <= 64N,
       with p - S made of the spans that the start misses and the gaps
       between them, and limits the 4-cycle interval to requests that meet
       it (about 160 TQ back to back at N = 6).
     - ``+test=workload``, which reports its longest grant (47 TQ)
   * - A grant every 4 cycles books at least twice what the channels carry,
       so a sustained full load fills the maps after about 2,500 requests,
       and each search without a fit then sweeps to the horizon again.
     - serious
     - The interval run is defined as a burst of one report from each of the
       2,048 LLIDs into an empty map, offered faster than grants leave, with
       ``mpcp_time`` at its real rate. It books 40,256 and 38,528 TQ and fails
       when a channel reaches 65,472 TQ. A no-fit entry that would end repeated
       sweeps is not built, and the specification states that a search
       without a fit updates nothing.
     - ``+test=workload`` (seen to fail with the limit at 1,000 TQ),
       ``+test=sweep``
   * - The either and bonded starts take two more edges than the single
       start, yet were said to be used after three, and the edge at which the
       head register is released was not given.
     - serious
     - The RTL uses them from the read at h + 4, after three edges of waiting,
       when every register on the way holds the head request's own values. The
       head register is released at the first read. The specification gives
       the start path edge by edge and which grants each start misses.
     - ``+test=workload``, ``+test=latency`` (every mode from an idle
       scheduler). Reads at h + 2 and h + 3 are not aimed at by any run.
   * - A 47 TQ request could meet the new L_00 = 45 beside a D_00 = 200 from
       the cycle before, start at 200 and miss the fit at 48.
     - minor
     - None needed. The RTL registers D_ck, E_ck, the copies of L_ck and M_ck
       and the valid bits in one block from the same entries, and the
       selection reads only those copies, so the request sees L_00 = 50 until
       D_00 changes too. The specification states this.
     - ``+test=channels`` (400 back-to-back reports of every mode with exact
       placement)
   * - With a start several edges old and no base of its own, a grant could
       start at now + LEAD - 1, and a step of ``mpcp_time`` larger than LEAD
       could leave a span in words that clearing had passed.
     - minor
     - The base taken at the first read already masks every quantum below it.
       The specifications state that LEAD counts from that read and must cover
       the time until the grant is taken, and that a larger step gives a late
       grant and a span booked one map period later. A refund of a fit behind
       the current base at the winner is not built.
     - ``+test=horizon`` (base mask under fast time). Steps beyond LEAD are
       not run.
   * - With R_00 = (20, 50) and [10, 70) free, the stated invariant held but
       a start at 20 missed the fit at 10.
     - minor
     - The invariants are stated as runs that start before the entry. The
       update rules already keep that form.
     - No assertion checks it yet.
   * - The forwarding rule named bank and row but not channel, so a pending
       channel-0 span could be read as taken on channel 1.
     - minor
     - None needed in the RTL, which forwards per channel. The specification
       says "the same channel, bank and row" and that a bonded span is
       forwarded into both channels.
     - ``+test=channels`` (either requests with the other channel full)

Findings of closure
===================

These came from the closure runs on the layout, from global route to the
routed ECO, and from the gate-level simulations of the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Setup repair at global route times the layout constraints, which
       align the group clocks, and removed the shift-only hold cells as idle
       delay, so shift hold read -667 ps on a routed layout whose tree repair
       had closed it.
     - serious
     - Global route keeps every buffer; only the routed ECO may resize or
       remove one.
     - sign-off slack (hold in shift), the flow's routed timing report
   * - The ECO's shift round put hold cells of up to 660 ps on ``rpt_ready``
       and the grant outputs, which broke their functional output budgets by
       486 to 668 ps. A port register of group 0 launches about 1.5 stagger
       steps before the mean test clock arrival that the shift budgets count
       from, while the report and grant ports keep only 320 to 410 ps of their
       functional cycle.
     - serious
     - Shift repair, in the flow and in the ECO, leaves the report, grant and
       MPCP time port paths alone. Their shift hold stays open, with its
       figure in the open items. Moving these port registers to the group
       that their pins face is not built.
     - sign-off slack (output hold in shift, open)
   * - Repair kept 50 ps of hold at every SRAM input on top of the model's own
       50 ps, which is flat at both slews, so 6,703 of 11,207 hold cells sat
       at SRAM inputs.
     - moderate
     - 20 ps are kept there; sign-off derates the model's hold by 10%.
     - ``make hold-classes`` (2,847 cells at SRAM inputs), sign-off slack
   * - Placement removed 12 of the 16 ``scan_out`` port buffers that the
       floorplan added.
     - moderate
     - The port buffers are kept untouched from the floorplan to the final
       layout.
     - sign-off electrical (port buffers)
   * - An inclusive fence of the intake under the report pins gave group 0 an
       L-shaped region, and its tree came out with 104 to 273 ps of skew at
       SS whatever bound or root position was tried.
     - moderate
     - The fence is taken out; the groups follow the placement's x order.
     - ``make clock-corners``, ``make check-layout`` (skew)
   * - The fab side's test clock root takes ``scan_clk`` ahead of the trunk,
       so in shift the 176 fab flops of group 0 are clocked about 200 ps
       before the core flops of their group, and the clock report gives
       group 0 211 ps of skew at SS in shift.
     - minor
     - None needed: the lockup latch between the fab and core segments of
       chain 0 holds the last fab bit for half a cycle. The layout check
       judges skew in func, where the two trees are apart by design.
     - ``make clock-corners`` (shift rows), ``make shift-sim``
   * - The ECO's shift rounds read the hold from ``scan_in[12]`` to
       ``scan_in[15]`` into the group 3 chain heads as met (+72 to +236 ps),
       while sign-off, and a fresh session on the same database with the
       same constraints, read -104 to -180 ps. ``scan_in[0]`` also reached its
       chain head with no port buffer.
     - serious
     - A scan input without a buffer gets a kept port buffer in the ECO. The
       cause of the difference was found later: the router's extraction
       reaches the timer only through SPEF, so the ECO had timed the
       estimates of the step before (hold -33.0 ps against +12.9 ps on one
       database). The ECO now reads the SPEF at each corner, and each
       ``scan_in`` passes a copy of its group's stagger line (see the review
       of the scan port changes below).
     - sign-off slack (hold in shift), sign-off electrical (port buffers)
   * - Hold and setup repair in the ECO's last round loaded nets that slew
       repair had left within limits, and three inputs reached 0.38 ns
       against 0.32 ns.
     - moderate
     - Slew and load are repaired again after hold. The misses behind long
       repeated nets came mainly from the ECO timing estimated wires, and
       from slew repair with the dont-use list unset, which strung HB1xp67
       cells on an intake net; both are fixed. The six misses left on
       release 1.1 sat at the far end of 200 um nets between the intake and
       the sizer, routed to 230 to 330 um round the LLID store's pins, where
       the wire sets the slew. The layout round cuts each such net with a
       BUFx12f halfway along, which keeps its size through the round (run
       record "Closure: repeaters on the long nets, and port budgets on the
       balanced tree").
     - sign-off electrical (slew)
   * - The layout round of the ECO read its constraints before it balanced
       the group roots, so the port budgets kept the reference register that
       the constraints chose on the earlier tree, which the balance had moved
       off the mean arrival. ``rpt_valid`` to ``u_intake.skid_payload[69]``
       met by more than 1.0 ps in the round and missed by 2.4 ps in sign-off.
     - serious
     - The round reads its constraints again after the balance, and reports
       slack once more on the routed tree.
     - sign-off slack (setup in func at SS)
   * - Group 2's skew stays over the plan's bar (31.7 ps on releases 1.2 and
       1.3), and so did the spread of the group means on release 1.2
       (14.6 ps; 8.0 ps on release 1.3). Its earliest leaves are
       clock gates that drive one to three registers, and these launch the
       timeline's critical paths, on which hold repair has also put 50 to
       163 ps of hold cells.
     - minor
     - None. On release 1.2, swapping the early clock cells from LVT to RVT,
       which needs no new routing, closed the skew but cost setup 0.8 to
       12.0 ps a cell, and the flow has no setup margin to give (run record
       "Closure: clock trim by threshold voltage").
     - ``make check-layout`` (row ``layout_skew``)
   * - The shift simulation's 14-bit code gives 16,383 distinct codes, fewer
       than the 16,534 chained flops of the bonded-search netlist, so two
       flops could not be told apart.
     - minor
     - A degree-15 code (32,767 codes) over 15 snapshots.
     - ``make shift-sim`` (its own distinctness check failed on the 14-bit
       code)
   * - The two retiming flops of the scan enable have no reset, so they hold
       unknown values until ``scan_clk`` has been clocked with ``scan_en``
       low.
     - minor
     - The test setup in the integration notes gives ``scan_clk`` two cycles
       with ``scan_en`` low, after ``scan_mode`` rises and before the first
       load.
     - ``make shift-sim`` (warm cycles), four-state reset check

Review of the scan port changes
===============================

The change held the functional outputs at 0 while ``scan_mode`` and
``scan_en`` are both 1, gave the retiming flops
a clock buffer of their own, put copies of the stagger lines on ``scan_in`` and
``scan_out``, and had the routed ECO time extracted wires. The figures are from
the release 1.0 sign-off tables, with stagger steps of 340 to 439 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With the hold taken from the retimed stagger select, the outputs are
       released in the last load cycle at least 3.67 ns after the ``scan_clk``
       edge at SS (retiming flop at 1.06 ns, half a period, the flop and a
       430 um net with 164 loads). The 2.0 ns budget lets the tester strobe
       them from 3.30 ns. No mode times the path, since case analysis fixes
       the select in every test mode.
     - serious
     - The hold is ``scan_en`` ANDed with ``scan_mode`` from the pins, which
       release the outputs by about 2.9 ns at SS (2.0 ns input budget and
       about 0.4 ns of gates and wire). The stagger select keeps its five
       loads.
     - ``+test=scan`` (release of the outputs within gates of ``scan_en``);
       the path from ``scan_en`` to the outputs is timed in no mode
   * - The bench's scan run measured the stagger and the SE retiming at
       ``rpt_ready``, ``gnt_valid`` and ``ahb_hrdata`` while ``scan_en`` was
       high, so six checks fail once the outputs are held, and no check
       covers the hold itself.
     - serious
     - The scan run checks every held output bit in shift, times the hold
       and its release against ``scan_en``, and observes the stagger and the
       retiming from what the registers hold once the outputs are released.
     - ``+test=scan``, mutants
   * - The retiming flops' clock buffer is placed by the placer, which puts
       it by the flops and leaves the line's last HB4xp67 driving the 50 um
       of wire to them.
     - minor
     - The clock stage places the buffer beside the last stage of the
       group 3 line before the tree.
     - sign-off clocks (clock slew at TT)
   * - The offset generator walks from the functional outputs back through
       the new gates and lists their 163 registers as shift port registers,
       which also takes them out of the func port-skew check.
     - minor
     - The generator propagates the shift case analysis through simple gates
       and stops at constant nets, so only the 32 chain ends are listed.
     - ``make scan-offsets``, sign-off clocks
   * - The ECO read the SPEF before its constraints, so the 10 fF loads that
       the constraints set on the outputs were not timed until the end of a
       round.
     - minor
     - The ECO reads the SPEF again after the constraints.
     - ``make eco`` (round reports equal the final report)


Findings after release 1.2
==========================

These came from a reading of release 1.2 against the requirements and the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - After a core reset, FAB_STATUS read 0x2DBA0001 once between
       0x2DBA0000 and 0x2DBA0003, in two to five of eight resets. The intake
       raised quiet one cycle after init_done, and the two bits cross into
       the fabric through separate synchronizers, so the fabric could see
       core_ready 1 with quiet 0 at the start of the quiet period.
     - serious
     - The core changes the pair one bit at a time, at least one cycle apart.
       A core reset clears init_done at its first edge and sets quiet at the
       next, quiet stays 1 through the initialization, and it falls only when
       the quiet period ends. Both crossing paths are bounded by 700 ps, so
       the fabric sees the changes in the core's order.
     - ``+test=resets`` (FAB_STATUS on every fab_clk cycle across eight core
       resets at different phases; fails on the earlier intake)
   * - The bumps stood on a 25 um step, with VSS bumps 35.4 um from every
       VDD bump, and the IR analysis was fed under all 36 of them, against a
       50 um bump pitch in the requirements.
     - serious
     - One array of 18 sites on a 50 um pitch, VDD and VSS alternating. M8
       is laid every 6 um instead of 10 um to carry the current from bumps
       up to 70 um away, and the M9 straps stand a quarter pitch to either
       side of the bump columns.
     - sign-off ir in both power variants, ``make bumps``
   * - The shift power averaged a 400-cycle shift into chains of 1,034
       flops, with the functional bring-up at 1.1 GHz in the average, so most
       flops never saw the checkerboard.
     - serious
     - The shift run fills the chains for 1,100 cycles, and the shift
       variant takes its power over the next 100 cycles alone, in which
       every scan flop toggles each cycle.
     - sign-off power and ir of the shift variant

Findings after release 1.3
==========================

This came from a simulation of the crossing at fabric clock periods between
2.5 and 200 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With ``fab_clk`` at 5 MHz, a word write to LEAD with ``core_rst_n``
       low for 8 cycles just after its address phase ended with ERROR, yet
       LEAD read 0x00000900 after the reset. The fabric can start a transfer
       on the earlier ``core_ready`` for up to two ``fab_clk`` cycles after
       it falls, so at 200 ns the request reached the core after its
       initialization had ended, and the core performed it.
     - serious
     - No design change. The lowest ``fab_clk`` frequency is 10 MHz, since
       two fabric periods and the core's request synchronizer must stay
       within the 239 ns for which ``core_ready`` is low (design
       specification, Minimum reset length).
     - run record "Crossing: the lowest fabric clock frequency" (every case
       right at 118 ns and shorter periods, misses at 120 ns and longer)
