=================================
Zastrugi-DBA design specification
=================================

Zastrugi-DBA schedules the upstream bursts of one PON port of a 10G/25G/50G-EPON
OLT. It takes the REPORTs that the MPCP receive block has decoded, keeps
credits for 2,048 LLIDs, sizes each request in 16 ns time quanta (TQ) with FEC
and burst overhead, books the earliest free run in an occupancy map of each of
the two upstream channels, and passes the grant to the GATE generator. The block
``zastrugi_dba`` is hardened in ASAP7 for 1.1 GHz at the slow corner (SS,
0.63 V, 100 C). It has about 82,000 cells and 24 SRAMs, and its scan chains
shift on staggered clock edges.

Times are in TQ unless a unit is given. One TQ is 17.6 cycles of ``core_clk``.
Every comparison of two times is a signed 32-bit difference, so the 32-bit MPCP
time can wrap. The ports, registers and data formats are in the Zastrugi-DBA
interface specification.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Domain
     - Function
   * - ``zdba_ahb_slave``
     - fab
     - AHB-Lite slave, wait states and ERROR responses, FAB_STATUS
   * - ``zdba_cfg_cdc``
     - fab, core
     - four-phase request and acknowledge crossing with held address and data
   * - ``zdba_regs``
     - core
     - control and status registers, counters, 32 SLA profiles
   * - ``zdba_intake``
     - core
     - report skid buffer, the read-modify-write pipeline for every LLID
       access, credits, LLID initialization, quiet period
   * - ``zdba_llid_store``
     - core
     - 8 x 256x128 SRAM, bank = LLID[2:0], row = LLID[10:3]
   * - ``zdba_sizer``
     - core
     - bytes to FEC codewords and TQ, request queue of 8
   * - ``zdba_timeline``
     - core
     - 2 channels x 8 x 128x64 SRAM, search control, pointers, horizon,
       write-back, expiry clearing, map reads
   * - ``zdba_search_lane`` (x N)
     - core
     - evaluation of one 64-bit word of each channel
   * - ``zdba_search_combine``
     - core
     - merge of the lanes with the carried runs, choice of the winner
   * - ``zdba_grant_out``
     - core
     - grant word, 4-entry output FIFO
   * - ``zdba_clock_reset``
     - all
     - clock roots, stagger delays, scan enable retiming, reset synchronizers

The number of search lanes N is the parameter ``SEARCH_LANES``. It is 6 in this
plan and may lie between 2 and 8. After the first synthesis it is set to bring
the cell count nearest 82,000. SRAMs, clock gates, clock muxes, delay lines,
synchronizers and the scan output gate are used only through the wrappers
``zdba_sram_128x64``, ``zdba_sram_256x128``, ``zdba_icg``, ``zdba_clock_mux``,
``zdba_delay_line``, ``zdba_sync2`` and ``zdba_scan_out_gate``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Drives
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - 27 ps, 8 ps
     - every core unit and the 24 SRAMs
   * - ``fab_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 75 ps, 8 ps
     - AHB slave and the fabric half of the crossing
   * - ``scan_clk``
     - 5.0 ns (200 MHz)
     - 150 ps, 8 ps
     - every scan flop in shift and capture

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the pins.
Each passes through a two-stage synchronizer into its own domain and is then
used as a synchronous reset, because the kit's scan flop has no asynchronous
reset. Assertion and release are both synchronized. In ``scan_mode`` the pin
drives the reset directly so that the tester controls it. A register with a
reset is never behind a clock gate that can be closed while its domain is in
reset, so that the reset reaches it on the first edge.

A core reset alone returns every core register to its reset value, empties the
report skid buffer, the read-modify-write pipeline, the request queue, the
search pipeline and the grant FIFO, and clears the valid bits of every search
pointer. Reports and grants that were inside the block are lost, a grant
waiting in the FIFO included. After the release the core clears both maps
(128 cycles, all 16 banks at once) and zeroes every LLID entry (256 cycles, 8
banks at once), so every LLID is disabled. ``core_ready`` then rises, and
``rpt_ready`` stays low through the quiet period described below. The fabric
side keeps running. FAB_STATUS stays readable, and every other access ends with
ERROR until ``core_ready`` is 1.

A fabric reset alone returns the AHB slave and the fabric half of the crossing
to reset. The core keeps scheduling with the configuration it holds. A crossing
transfer in flight is abandoned on the fabric side. If its request had already
reached the core, the core completes it once, with the address and data of the
transfer, because these are held in fabric flops that no reset clears.
After the release the fabric side starts no transfer until it sees the core's
acknowledge low.

Minimum reset length
--------------------

Each reset pin must stay low for at least 8 cycles of its own clock, and both
clocks must run during a reset. The length follows from what the reset must
clear:

* The two-stage synchronizer passes the assertion after two or three edges and
  the release after another two or three. A pin that is low across 8 edges
  therefore keeps the synchronized reset asserted for at least 7 consecutive
  edges.
* Every functional flop with a reset takes it on one edge. Each pipeline stage,
  skid buffer, queue and FIFO has a valid bit with a reset, and the data flops
  without reset are qualified by these bits, so no pipeline has to drain.
* The synchronizers without a reset (the request synchronizer in the core and
  the acknowledge, ``core_ready`` and quiet synchronizers in the fabric domain)
  take their source's value within two edges. With 7 asserted edges they hold
  valid values at the release, also from a random power-up state.
* The crossing handshake sets no length. After a reset each side waits for the
  other side's signal to be low before it starts (the fabric side for the
  acknowledge, the core side for the request). The fabric side learns of a core
  reset from ``core_ready``, which stays low for the 256-cycle initialization
  after the release, far longer than the three fabric cycles it needs.

One edge for the flops and two for the unreset synchronizers need 3 of the 7
asserted edges, which leaves 4 edges of margin for a pin held low exactly 8
cycles.

Initialization and quiet period
-------------------------------

When the clear ends, ``core_ready`` (STATUS.init_done) is 1 and the clear
pointer is set to the word behind the current time. Grants sent before the
reset can still be outstanding at the ONUs, and the cleared map no longer shows
them. The core therefore keeps ``rpt_ready`` low until ``mpcp_time`` has
advanced at least 65,536 TQ past its value when ``core_ready`` rose (signed
compare). STATUS.quiet and FAB_STATUS.quiet are 1 during that time. A booked
span ends less than 65,472 TQ after the time at which it was booked (see
`Sizes derived`_), so every grant from before the reset has passed when the
quiet period ends. The period follows every core reset, the one at power-up
included, and lasts about 1.05 ms at the real rate of MPCP time. AHB accesses
are served during it, so you can set up profiles and LLIDs meanwhile.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mode
     - Case analysis
     - Use
   * - func
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - normal operation on ``core_clk`` and ``fab_clk``
   * - shift
     - ``scan_mode`` = 1, ``scan_en`` = 1, stagger select = 1
     - loading and unloading the 16 chains on staggered edges
   * - capture
     - ``scan_mode`` = 1, ``scan_en`` = 0, stagger select = 0
     - capture on aligned edges of ``scan_clk``

The requirements name a functional and a scan mode. Capture is the second half
of scan and is timed as a mode of its own.

Pipeline and stage budget
=========================

Edges are the rising edges of ``core_clk``, numbered from the edge at which a
report is taken at the port (edge 1). The table gives what is registered at
each edge when the scheduler is idle and the fit lies in the first window.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Edge
     - Unit
     - Registered at this edge
   * - 1
     - intake
     - report (skid buffer output) into stage 1, after arbitration of refund
       over configuration over report
   * - 2
     - intake
     - LLID SRAM read, address from the stage-1 register
   * - 3
     - intake
     - raw LLID entry from the SRAM output, through the scan bypass and a one-hot bank mux, and nothing else
   * - 4
     - intake
     - SLA profile selected by the registered profile index, elapsed time E, min(R, maximum grant)
   * - 5
     - intake
     - products E x assured rate and E x peak rate, overhead sum
   * - 6
     - intake
     - A' and P', G = min(R, P', maximum grant), G = 0 decided
   * - 7
     - intake, sizer
     - write-back data and assured flag, codewords n = ceil(G / K)
   * - 8
     - intake, sizer
     - LLID SRAM write, data TQ plus overhead with the clamp at 448, search
       request in the queue head register
   * - 9
     - timeline
     - map SRAM read of window 0 (addresses formed from the queue head through
       the start selection and the bank-row logic)
   * - 10
     - timeline
     - words rotated into lane order, pending span ORed in, start and horizon
       masks applied
   * - 11
     - lanes
     - lane results
   * - 12
     - combine
     - merge with the carried runs, winner (found, channel, lane, offsets)
   * - 13
     - timeline, grant output
     - per-bank write data and rows, grant word (``gnt_valid`` rises when the
       FIFO is empty)
   * - 14
     - timeline
     - map SRAM write of every bank that the span touches

The latency is counted from the cycle of the report handshake (the cycle that
ends at edge 1, cycle 0) to the first cycle in which ``gnt_valid`` is high (the
cycle after edge 13). It is therefore 13 cycles, which is the bar. The plan
had 12, but placed timing at the slow corner showed that the LLID SRAM output,
its bank mux and the profile table do not fit in one cycle across the strip, so
the raw entry now has an edge of its own. A fit in window k of a search moves
edges 12 to 14 by k cycles.

Search interval
---------------

The address of the next search can only be chosen once the winner register
says that the current search is done. That register is loaded at edge 12, so
the next search reads window 0 at edge 13, four edges after the previous read.
The reads at edges 10, 11 and 12 are speculative reads of windows 1 to 3 of the
current search, which are dropped when it ends. The next search reads before
the previous span is written at edge 14, so its rotation ORs that pending span
into the words it read (see `Schedule and forwarding`_). With every request
fitting its first window, a grant therefore leaves every 4 cycles.

A search starts only while the grant output has at least two free FIFO slots.
When the next search is chosen at edge 13, the result of the previous one has
not yet been counted in the FIFO, so one slot is held for it and one for the
new search.

SRAM timing at edges 3 and 10
-----------------------------

Both SRAMs have a 218 ps clock-to-output delay and 50 ps setup and hold in
their Liberty views, which exist only for the typical corner. The budgets below
take that delay with the 10% macro derate and count 37 ps for a gate level at
SS, which is what about 22 levels in one cycle allow. All figures are estimates
before synthesis and rest on the typical-only SRAM views. The scan bypass mux
of each SRAM wrapper (see `Scan and clock structure`_) stays in the path in
functional mode and is counted.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Item
     - Edge 3 (ps)
     - Edge 10 (ps)
   * - SRAM clock to output, 218 ps plus 10%
     - 240
     - 240
   * - scan bypass mux, one level
     - 37
     - 37
   * - wire from the SRAM pins to the logic
     - 50
     - 40
   * - bank select by LLID[2:0] (edge 3) or rotation (edge 10), two levels
       with the selects decoded a cycle early
     - 74
     - 74
   * - pending span OR and start and horizon masks, two levels
     -
     - 74
   * - flop setup, setup uncertainty, skew within a group
     - 87
     - 87
   * - Total against 909 ps
     - 488
     - 552
   * - Slack
     - 421
     - 357

Edge 3 now holds nothing but the bank mux behind the SRAM. The elapsed-time
subtraction and the 32-to-1 profile selection, which first shared edge 3 with
it, failed placed timing by 350 ps and run at edge 4 from flops.

Credits and grant sizing
========================

Each report on an enabled LLID goes through these steps. The field formats are
in the Zastrugi-DBA interface specification, section Data formats.

#. The elapsed time E is (timestamp[23:0] - last[23:0]) mod 2^24, where
   timestamp is the REPORT's own field and last the entry's last update time.
   E is 0 when bit 23 of that difference is set (a report older than the last
   update), and saturates at 65,535.
#. The accruals are (E x assured rate) >> 8 and (E x peak rate) >> 8, from
   32-bit products. A' and P' are the assured and peak credits plus their
   accruals, each saturated at 2^20 - 1.
#. The request R is the sum of the four queue lengths (22 bits, which cannot
   overflow). The grant size is G = min(R, P', maximum grant of the profile).
#. If G is 0 there is no grant. The entry is written back with A', P' and last
   = timestamp[23:0], and CNT_NOREQ counts the report.
#. Otherwise the grant is assured when A' >= G. The entry is written back with
   P' - G, with A' - G if assured and 0 if not, and with last =
   timestamp[23:0]. A search request for G bytes goes to the sizer.
#. If the search finds no fit, a refund for the LLID adds G back, P = min(P +
   G, 2^20 - 1), and for an assured grant also A = min(A + G, 2^20 - 1).
   CNT_NOFIT counts it. Note that a grant that was not assured had set A to 0,
   and the refund does not restore that.

A report on a disabled LLID (enable = 0, or channel mode 6 or 7) is dropped,
leaves the entry unchanged and is counted in CNT_DROPPED.

Every LLID access (report, refund, configuration read or write) goes through
one read-modify-write pipeline with stages 1 to 6 of the table above and its
write at edge 8. An access whose LLID matches an access in stages 2 to 7 waits
in stage 1, so it reads the entry after that access has written it. An access
also waits in stage 1 at an edge at which the access in stage 6 writes the same
bank. The accesses therefore take effect in the order in which they enter
stage 1. Reports are taken only while the request queue (8 entries) has room
for every report in flight and one more.

The sizer turns G into a length L in TQ for the channel mode of the LLID.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Mode
     - Rate and channel
     - Information bytes K per codeword
     - Line bytes per codeword
     - Line bytes per TQ
     - Grant rate field
   * - 0
     - 10G on ch0
     - 223
     - 255
     - 20
     - 0
   * - 1
     - 25G on ch0
     - 1,824
     - 2,160
     - 50
     - 1
   * - 2, 3, 4
     - 50G ONU on ch0, ch1 or either
     - 1,824
     - 2,160
     - 50
     - 2
   * - 5
     - 50G bonded
     - 1,824
     - 2,160
     - 100
     - 3

The codeword count is n = ceil(G / K), saturated at 63. The data length is
ceil(n x line bytes per codeword / line bytes per TQ). L is the data length
plus laser on, laser off and sync time of the entry and the guard time of the
profile. When L exceeds 448 it is set to 448 and the sticky STATUS.clipped bit
is set. The codeword count comes from 63 compares of G with the multiples of K,
one flag for each count, and the data length from a table read by that flag,
so both results are exact and no divider or multiplier is on the path.

A clipped grant still carries and charges the full G and its n. You should
therefore set each profile's maximum grant so that L stays within 448 TQ. With
no overhead, n may reach 35 at 10G, 10 at 25G or 50G on one channel and 20 for
bonded, so the maximum grant must stay at or below 7,805, 18,240 and 36,480
bytes, less whatever the overhead takes. The saturation of n at 63 never
shortens a grant, because the clamp is already reached at n = 36, 11 and 21.

Timeline map and search
=======================

Map
---

Bit q of a channel's map is 1 when quantum q is granted. q is the MPCP time
modulo 65,536 (time[15:0]), so the map is a ring. Ring word w = q[15:6] (1,024
words) is kept in bank w[2:0] at row w[9:3], bit q[5:0]. Each bank of each
channel is one 128x64 SRAM, 16 in all. The absolute word of a time is
time[31:6]. The map holds arrival times at the OLT. The start sent in a
grant is its first quantum p less the LLID's RTT.

A search request comes from the sizer's queue head register and carries the
LLID, L (1 to 448), the channel mode (0 to 5), the RTT, and the fields that
pass unchanged into the grant word.

Start of a search
-----------------

``now`` is ``mpcp_time`` after one boundary register, and base = now + LEAD.
One LEAD serves every LLID. Software must keep LEAD at or above the largest
configured RTT plus the time the GATE message needs to reach the ONU. The core
does not check this rule.

Each channel c keeps a first-free pointer F_c and four resume entries (R_ck,
L_ck), one for each length class k: 1 to 63, 64 to 127, 128 to 255 and 256 to
448 TQ. Each pointer has a valid bit. While they are valid these invariants
hold:

* no quantum in [base, F_c) is free,
* no free run of L_ck or more quanta lies wholly in [base, R_ck).

Quanta ahead of base only fill (clearing works behind ``now``), so an older
value of a pointer also satisfies its invariant. The start candidates can
therefore be formed from state that is one or two cycles old. The pointers only
save search time. That no two grants overlap rests on the map and on the
forwarded pending span alone.

The start candidates are registered every cycle:

* P_c = max(base, F_c), or base while F_c is not valid,
* C_ck = the latest of P_c and every valid R_ck' of a lower class k' < k,
* D_ck = max(C_ck, R_ck).

C_ck is a safe start for a request in class k because every lower class entry
has L_ck' < L. D_ck is safe when L_ck <= L, because a run of L free quanta is
also a run of at least L_ck. The start S depends on the channel mode:

* Single channel (modes 0 to 3, on channel c, k = class(L)): S = D_ck if R_ck
  is valid and L_ck <= L, else S = C_ck. Only channel c is read.
* Either channel (mode 4): S_0 = P_0 and S_1 = P_1, without the resume
  entries. Both channels read the same words, from the earlier of word(S_0)
  and word(S_1), and each channel treats quanta before its own S_c as granted.
* Bonded (mode 5): S = max(P_0, P_1). Both channels read the same words, and
  the lanes evaluate the OR of the two maps.

A valid bit is cleared by a core reset and when its pointer is at or before
``now`` (pointer - now <= 0). A pointer is then never so old that a signed
difference with ``now`` could wrap.

Raising LEAD keeps every invariant. Lowering it does not, because the pointers
can lie ahead of quanta that the new base makes eligible. Grants still never
overlap, but until every pointer set before the change has fallen behind
``now``, a grant can start later than the earliest fit. To avoid that, lower
LEAD only while CTRL.sched_enable is 0 and no report is in flight, and wait one
map period (65,536 TQ) before you enable scheduling again.

Horizon
-------

The horizon is E = 64 x min(w_now + 1023, clr + 1024) - HORIZON_GUARD, in
absolute quanta, where w_now is the absolute word of ``now`` and clr the last
absolute word that expiry clearing has zeroed. A fit must end at or before
quantum E - 1, and the masks at edge 10 treat every quantum at or after E as
granted. Word w_now + 1023 shares its ring slot with w_now - 1, which still
holds the past, and clr + 1024 keeps the search off slots that a lagging clear
has not yet zeroed.

Windows, lanes and merge
------------------------

Window k of a search reads the N consecutive words from W0 + kN on each
searched channel, where W0 is the start word. Because N is at most 8, the N
words lie in N different banks and are read at one edge. One window is read
each cycle.

Lane j of a window takes word W0 + kN + j of each channel and gives, for each
channel, the free run from the low end, the free run from the high end, whether
the word is all free, and the earliest run of L free quanta wholly inside the
word (for L <= 64 only). The comparisons against L are prepared in the lane, so
the carried run leaves one add, one compare and one select in the merge loop.

The merge keeps, for each channel, the run of free quanta that ends at the
upper end of the words merged so far (saturating at 448), and the word in which
that run starts, as read and forwarded but without the start and horizon masks.
Taking the lanes in order, a lane gives a fit at 64 x word - run when the
carried run and its low run together reach L, else its internal fit if it has
one. The run then grows by 64 if the word is all free, or restarts with the
word's high run.

The earliest fit on a channel is the smallest p >= S_c with quanta p to p + L -
1 free and p + L <= E. For an either request the earlier of the two fits wins,
and channel 0 wins a tie. A search ends with no fit once the first quantum of
its next window is past E - 1 on every channel it searches.

Schedule and forwarding
-----------------------

While a search has not found its fit, the timeline keeps reading its next
windows, one each cycle. The read of window k is at edge 9 + k, and a fit found
there is registered as the winner at edge 12 + k, the write data at 13 + k and
the write at 14 + k. The next search reads its window 0 at edge 13 + k. In its
rotation stage it ORs the previous search's pending write data into every word
that has the same bank and row. A read never falls on a write edge, so the next
search skips the previous search's write edge and reads its window 1 at the
following edge. Only the previous span can be pending at a search's first
read, and every later read comes after that span's write.

Write-back and pointer update
-----------------------------

The span covers words w_s to w_e, at most 8 consecutive words in 8 different
banks, so every bank that it touches is written at one edge. The first word is
old(w_s) OR ones from bit p[5:0] up (limited to the span when w_s = w_e), the
interior words are all ones, because a run passes wholly through them, and the
last word is old(w_e) OR ones up to the span's last bit. old() comes from the
winning window's words or, when the run started in an earlier window, from the
run-start word kept by the merge. In both cases it is the word as read and
forwarded, before the start and horizon masks, so that masked quanta are not
written as granted. A bonded span is written on both channels, each merged
into that channel's own old words, never into the OR of the two.

After a write on channel c:

* If p is at or before P_c as used by that search, F_c = p + L and becomes
  valid. This holds because [base, P_c) had no free quantum and [p, p + L) is
  now granted. A bonded grant that starts after P_c on a channel leaves that
  channel's F_c behind the gap, and the resume entries let later
  single-channel requests start beyond it.
* For a single-channel or either request, the entry of class(L) on the winning
  channel becomes (p + L, L) and valid. This holds because the search's start
  was safe for L and it found no run of L between its start and p. A bonded
  request updates no entry.

Expiry clearing and initialization
----------------------------------

Whenever clr < w_now - 1, the timeline zeroes ring words behind ``now`` on both
channels. When the eight words clr + 1 to clr + 8 all lie behind ``now``, it
zeroes all eight at one edge, one in each bank, and advances clr by eight.
Otherwise it zeroes the single word clr + 1 and advances clr by one. The words
that clearing writes lie behind ``now`` and every span lies at or after base,
so clearing and write-back never touch one word. After a core reset the 16
banks are cleared in parallel, one row each cycle for 128 cycles, and then
clr = w_now - 1.

Clearing needs one edge every 64 TQ (about 1,126 cycles) in normal operation.
It takes an edge that would otherwise carry a speculative read of a later
window, never the first read of a search and never a write edge, and that
search reads the window one cycle later. Clearing never takes two edges in a
row while a search runs, so under full load it gets at least one edge in four.
With eight words at an edge, that keeps pace while ``mpcp_time`` advances by up
to 64 TQ (one word) each cycle, and clr then trails ``now`` by at most about 16
words, which pulls the horizon in by as much. Faster jumps are safe, but give
no-fit results until clearing catches up.

Map reads
---------

The maps can be read over AHB, one 32-bit half of a word at a time, and never
written. The banks are given, in order of priority, to initialization, a
search write, the first read of a search, a clearing write, a map read and a
speculative read of a later window. A map read therefore waits at most for the
write and first read of the search in progress.

Sizes derived
-------------

* Map period: 65,536 TQ x 16 ns = 1,048.6 us, about 1.05 ms, one DBA cycle.
* Reach: the horizon lies at most 1,023 words (65,472 TQ) after the start of
  the word of ``now``, less the guard. A grant of L fits only if LEAD +
  HORIZON_GUARD + L <= 65,472 - (now mod 64), so LEAD + HORIZON_GUARD must stay
  within 64,961 for a 448 TQ grant to fit at every time.
* Sweep: a request given to an idle timeline with LEAD = 0 and a guard under
  64, whose only fit lies at the horizon, reads from word w_now to word w_now +
  1022. These 1,023 words take ceil(1023 / N) windows, one a cycle, which is
  171 at N = 6, 128 at N = 8 and 512 at N = 2.
* Span: L <= 448 = 7 x 64. A span whose first quantum is bit 63 of a word
  covers 1 + ceil(447 / 64) = 8 words, which is the most any span covers.
* Interval and latency: 4 cycles between first-window grants, 13 cycles from
  report to grant (see `Pipeline and stage budget`_).

Scan and clock structure
========================

Every functional flop is a scan flop (SDFH, which has only an inverted output,
so a chain inverts at every stage). The 16 chains have equal lengths within one
flop and form four groups of four. Group g is the g-th quarter of the strip by
x, counted from the west. The chains are stitched by location inside their
group after the first global placement, and no chain crosses a group. The
fabric domain's flops lie in group 0 and join chain 0 through a lockup latch.
The SRAMs are not scanned, and neither are the two retiming flops of the clock
control.

Each group has one core clock root, placed at the centre of its quarter, and
group 0 also has the fabric clock root. ``core_clk`` and ``scan_clk`` run as two
balanced trunks along the spine of the strip from the west pins to the roots. A
root selects ``core_clk`` when ``scan_mode`` is 0 and the group's test clock
when it is 1. The test clock of group g is ``scan_clk`` delayed by g x 250 ps
(typical, within 20%) while the stagger select is 1, and undelayed while it is
0. The delay lines are chains of HB4xp67 cells. Group 3's shift edge therefore
comes 750 ps (typical) after group 0's, which spreads the shift current over
four instants.

``scan_en`` is retimed by a non-scan flop on the falling edge of group 3's test
clock, and a second such flop gives the stagger select. Both sample
``scan_en``, so both are 1 through shift and 0 through capture, and they change
only while every copy of ``scan_clk`` is low. The SE pin of every flop and clock
gate gets the retimed enable ANDed with ``scan_mode``, which is 0 in func.

Timing in the test modes is arranged as follows:

* In shift, SE deselects the D pins and holds every clock gate open, so the
  shift constraints cut the D pins of scan flops and the enable pins of clock
  gates, with the reason written beside the exception. SI, SE and every other
  pin stay timed. The gate-level staggered shift simulation, which asserts that
  SE is high at every shift edge, shows that the cut is safe.
* The SE tree is a half-cycle path from its falling-edge flop, in shift and
  capture.
* Registers at ports and chain heads and tails are clocked apart from the
  mean arrival by design, since they lie in all four groups. They are listed
  as offsets, generated from the routed netlist with the group of each
  register's clock root, and the hold from ``scan_in`` to the later groups'
  heads is closed with delay cells.
* The cycles between shift and capture launch on one kind of edge and capture
  on the other. Their hold is that of the mode of the capturing edge, and
  capture has more than 3 ns of setup slack, so they need no mode of their own.
* The layout flow times one constraint set with ``scan_mode`` and ``scan_en``
  free and the stagger select at 0. A scripted repair stage after the clock
  tree times the shift constraints and repairs what remains (chain heads, SE
  tree, scan outputs).

The SRAM clocks are the group's core clock root gated by the inverse of
``scan_mode`` through clock gates without a test enable, and their chip enables
are held low in ``scan_mode``. Each SRAM wrapper has a scan bypass, which
in ``scan_mode`` makes its read data output equal to its own write data input.
Capture
therefore observes the logic that reads SRAM data and the logic that forms the
write data. The logic that drives only the SRAM addresses and enables stays
unobserved in capture. ``scan_out`` is each chain's tail ANDed with
``scan_mode``, so it is constant in func.

Every register group with a natural enable (stage valid, configuration write,
lane registers) is clock gated through ``zdba_icg``. Clock tree targets at SS
are a skew of at most 30 ps within each group (about one gate level of the
cycle), the four core roots within 10 ps of each other in func, and an insertion
delay of at most 350 ps. The SRAM clock pins hang on the register tree, and
every SRAM input is driven from a flop with at least 50 ps of hold margin at
the pin.

Floorplan
=========

The block is a 4:1 strip between the MPCP receive block to the north and the
GATE generator to the south, with the data flow from west to east.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Area
     - um2
   * - LLID store, 8 x 16.72 x 84 um
     - 11,236
   * - Timeline, 16 x 16.72 x 21.6 um
     - 5,778
   * - Macros
     - 17,014
   * - Standard cells, 82,000 at an average of 0.144 um2 (estimate)
     - 11,800
   * - Core at 62% utilization, (17,014 + 11,800) / 0.62
     - 46,474

A 4:1 outline of that area has a height of sqrt(46,474 / 4) = 108 um and a
width of 431 um, so the core is taken as 430 x 108 um. The outline is fixed at
RTL freeze from the frozen netlist's area, and the region widths are derived
again from the first synthesis. The cell area is an estimate before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Region (west to east)
     - Width
     - Contents
   * - West band
     - 30 um
     - AHB slave, crossing, reset synchronizers, clock entry and trunks
   * - LLID store
     - 190 um
     - 8 x 256x128 SRAM flush with the south edge, intake and credit logic in
       the band above them
   * - Sizer band
     - 45 um
     - sizer, request queue, search control
   * - Timeline
     - 165 um
     - 16 x 128x64 SRAM in two rows of eight, lanes, rotators, write-back,
       combine and grant output in the band between the rows

The LLID SRAMs have all signal pins on their west edge in M4. They stand in
back-to-back pairs (banks 0 and 1, 2 and 3, 4 and 5, 6 and 7), with the west
SRAM of a pair unmirrored so its pins face west and the east one mirrored so its
pins face east. Between pairs lie pin channels of about 12 um for routing only.
The width is 8 x 16.72 = 134 um of macros, 3 x 12 = 36 um of channels and about
10 um at each end where the outer pins face the neighbouring bands. Their height
of 84 um leaves a band of 19 um above them, after a 5 um halo, for the intake,
under the report pins.

The timeline SRAMs stand in two rows of eight. Channel 0 lies along the north
edge and channel 1 along the south edge, and channel-0 bank b stands directly
above channel-1 bank b. Each row holds four back-to-back pairs (banks 0 and 1,
2 and 3, 4 and 5, 6 and 7, west to east), unmirrored bank to the west, so every
pair's pins face outwards into a pin channel of about 19 um. The two end gaps,
where bank 0 faces the sizer band and bank 7 the east edge, are about 11 um wide.
The band between the rows, about 55 um high after the halos, holds the lanes,
the rotators, the write-back logic, the combine and ``zdba_grant_out``. The rows
block M2 to M4 over 43 um of the height at any x, and over none of it at the pin
channel between banks 3 and 4, where the rotation carries half of the words from
one half of the banks to the other.

Four columns of four SRAMs were tried first. Columns 1 and 2 then stood back to
back as a wall 33 um wide and 86 um high, which only M6 could cross, and global
routing overflowed on 29,922 tracks (20,682 of them on M6) over that wall, with
clock skew in the group beside it rising from 16 ps after the tree to 160 ps
after routing.

Macros sit on the manufacturing grid, flush with the core edge where they meet
it, with halos of at least 5 um and soft blockages in channels narrower than
10 um.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins
     - Count
   * - North
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[127:0]``, ``mpcp_time[31:0]``,
       over the intake
     - 162
   * - South
     - ``gnt_valid``, ``gnt_ready``, ``gnt_data[127:0]``, under the grant output
     - 130
   * - West
     - AHB-Lite (90), clocks, resets, ``scan_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 129
   * - East
     - none
     - 0

The north pins need about 1.2 um each over the 190 um of the intake and the
west pins about 0.8 um each over 108 um, both many times the M5 and M4 track
pitch of 0.048 um. Signals use M1 to M7.

Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 vertical straps (also over every SRAM, whose
supplies are horizontal M4 stripes), M6 horizontal straps, sparse M7 straps
that leave most M7 tracks to signals, and wide M8 and M9 meshes. VDD and VSS
bumps each lie on a 50 um pitch, offset from each other by 25 um, so about 8 by
2 bumps of each rail fall on the block. The IR analysis feeds the grid at M9
points under each bump's pad. M8 and M9 are given resistance values from the
extraction rules, because the platform gives them none.

The requirement allows 3% static drop per rail at 1.25 times peak power. Static
drop scales with current, so at the measured power the bar is 3 / 1.25 = 2.4%.
The functional analysis takes its power from the full-load window of the
testbench's workload run, in which every LLID reports, with 1.5 mW for each
128x64 and 3.0 mW for each 256x128 SRAM (48 mW in all). The shift analysis
takes the shift run, in which a checkerboard pattern toggles every scan flop in
each 5 ns cycle, with 0.1 mW for each SRAM. Both are variants of one sign-off
configuration and must both pass, and both IR maps are hand-off views.
