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
  reset from ``core_ready``, which stays low for at least 263 ``core_clk``
  cycles (239 ns) with the 256-cycle initialization. The fabric acts on it
  through a two-stage synchronizer, so it can start a transfer on the earlier
  1 for up to two ``fab_clk`` cycles after ``core_ready`` falls, and the
  core's request synchronizer takes up to three ``core_clk`` cycles (2.7 ns)
  more. Such a transfer must reach the core while ``core_ready`` is still low,
  where the core answers it with ERROR, so two ``fab_clk`` periods must stay
  under 236 ns (a period of at most 118 ns). The lowest fabric frequency of
  10 MHz (100 ns) leaves 36 ns of margin, and the fabric synchronizer samples
  ``core_ready`` low at least once.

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
compare). A core reset clears ``core_ready`` at its first ``core_clk`` edge,
and the quiet flag is 1 from the second edge, through the initialization, until
the quiet period ends, so FAB_STATUS.quiet reads 1 over the whole time (two or
three ``fab_clk`` cycles behind) and STATUS.quiet, which can only be read once
``core_ready`` is 1, reads 1 in the quiet period. A booked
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

A request fits its first window when its fit ends within the N words read
from its start word, that is when (S mod 64) + (p - S) + L <= 64N. Under
load p - S is made of the spans that the start does not reflect (see `Start
of a search`_) and any gaps between them that are too short for the request.
At N = 6 two back-to-back requests on one channel therefore keep the interval
only while each is at most about 160 TQ long, and a 448 TQ grant fits its first
window only at N = 8, or at N = 7 from a word-aligned start. Longer requests
are granted at the same earliest fit and take one more cycle for each further
window.

The interval is measured over a bounded burst, not a sustained load. The
two channels carry about 0.11 TQ per cycle together, while a grant every 4
cycles books at least 0.25 TQ per cycle, so any load that keeps the interval
fills the maps. A search that then ends with no fit updates no pointer, and
every further request of that class sweeps to the horizon. The testbench's
workload run starts from an empty map with ``mpcp_time`` at its real rate and
offers one report of 1 to 200 bytes from each of the 2,048 LLIDs, back to back,
so that ``rpt_ready`` paces them at the rate at which grants leave. LLIDs 8n
to 8n + 7 have the modes 0, 0, 1, 2, 3, 3, 4 and 5. The burst books 40,256 TQ
on channel 0 and 38,528 TQ on channel 1, with grants of at most 47 TQ, and the
run fails if either channel reaches the 65,472 TQ reach. The interval is the
mean from the 33rd grant to the last grant made while reports were still
waiting, and must be at most 4.0 cycles.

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
One LEAD serves every LLID. A search masks every quantum below the base taken
at its first read, so LEAD counts from that read. It must cover the largest
configured RTT, the time the GATE message needs to reach the ONU, and the
advance of ``mpcp_time`` from the first read until the grant leaves the grant
FIFO. That is 4 cycles for a first-window fit, one more for each further
window, and the wait for ``gnt_ready``, which the core does not bound. The
core checks none of this.

Each channel c keeps a first-free pointer F_c and, for each length class k (1
to 63, 64 to 127, 128 to 255 and 256 to 448 TQ), two resume entries: the
latest entry (R_ck, L_ck) and the shortest entry (Q_ck, M_ck). Each resume
entry has a valid bit. F_c has none. It is set to base when the map clear ends
and takes base at the edge after base passes it. These invariants hold:

* no quantum in [base, F_c) is free,
* while R_ck is valid, no free run of L_ck or more quanta starts in
  [base, R_ck),
* while Q_ck is valid, no free run of M_ck or more quanta starts in
  [base, Q_ck).

A run that starts before R_ck and ends after it is excluded too. A form that
only excludes runs lying wholly before R_ck would allow a start past an
earlier fit, and an assertion must check the form above. Quanta ahead of base
only fill (clearing works behind ``now``), so an older value of a pointer also
satisfies its invariant. The start candidates can therefore be formed from
state that is a few cycles old. The pointers only save search time. That no
two grants overlap rests on the map and on the forwarded pending span alone.

The start candidates are registered at every edge:

* C_ck = the latest of F_c and every valid R_ck' of a lower class k' < k,
* D_ck = max(C_ck, R_ck) and E_ck = max(C_ck, Q_ck), from the C_ck of the
  edge before.

L_ck, M_ck and both valid bits are registered at the same edge as D_ck and
E_ck, from the same entries, and the start selection uses only these copies.
A length is therefore never compared with an entry that a grant has replaced
since D_ck or E_ck was formed.

C_ck is a safe start for a request in class k because every lower class entry
has L_ck' < L. D_ck is safe when L_ck <= L, and E_ck when M_ck <= L, because a
run of L free quanta is also a run of at least L_ck or M_ck. For a request of
length L in class k, the start on channel c is

* S_c = D_ck if the copy of R_ck's valid bit is set and L_ck <= L,
* else S_c = E_ck if the copy of Q_ck's valid bit is set and M_ck <= L,
* else S_c = C_ck.

S_0 and S_1 are registered from the queue head register, so the length
compares stay off the read address path. The start S depends on the channel
mode:

* Single channel (modes 0 to 3, on channel c): S = S_c. Only channel c is
  read.
* Either channel (mode 4): both channels read the same words, from the
  earlier of word(S_0) and word(S_1), and each channel treats quanta before
  its own S_c as granted.
* Bonded (mode 5): S = max(S_0, S_1). Both channels read the same words, and
  the lanes evaluate the OR of the two maps. A bonded fit at p is a free run of
  L quanta on each channel, so p is at or after both S_0 and S_1.

Timing of the start
~~~~~~~~~~~~~~~~~~~

The head register takes a request at edge h (edge 8 in the pipeline table of
an idle scheduler) and is released at the first read of its search, where
the next request is loaded. The start path registers the following.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Register
     - Registered at
     - From
   * - F_c and the resume entries
     - the edge after a search's winner (13 + k)
     - the grant
   * - C_ck
     - every edge
     - F_c and the lower classes' entries after the edge before
   * - D_ck, E_ck and the copies of L_ck, M_ck and the valid bits
     - every edge
     - C_ck and the class's own entries after the edge before
   * - S_0 and S_1
     - h + 1, then every edge while the request waits
     - the copies of its class, with the head request's L
   * - max(S_0, S_1) and the word difference of S_0 and S_1
     - h + 2 and later
     - S_0 and S_1 of the same request
   * - either start word and each channel's word gap
     - h + 3 and later
     - that difference and its magnitude
   * - max(F_0, F_1) and the word difference of F_0 and F_1
     - every edge
     - F_0 and F_1
   * - either start word and word gaps from F_0 and F_1
     - every edge
     - the difference of F_0 and F_1

The first read takes its start from the registers below, by the edge at which
it happens. From h + 4 on, each register named holds the head request's own
values, because its S_c were registered at h + 1 and again at every edge
after.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - First read at
     - Single channel
     - Either
     - Bonded
   * - h + 1
     - C_ck
     - F_0 and F_1
     - max(F_0, F_1)
   * - h + 2 or h + 3
     - S_c
     - F_0 and F_1
     - max(F_0, F_1)
   * - h + 4 or later
     - S_c
     - S_0 and S_1
     - max(S_0, S_1)

A request to an idle scheduler takes the first row. Its start is F_c or a
lower class's entry, never its own class's entries, so it sweeps whatever
lies booked between that start and its fit, and its latency is 13 cycles plus
one for each window past the first. Under load each request is loaded at the
previous search's first read (edge r) and read at r + 4, after waiting three
edges, and takes the last row. The search read at r updates the pointers at
r + 4. A single-channel start therefore reflects every grant but that one,
which the first read sees as the forwarded pending span. Either and bonded
starts also miss the grant of the search read at r - 4, so the first window
must hold both spans (see `Search interval`_).

A valid bit is cleared by a core reset and when its entry is at or before
``now`` (entry - now <= 0). A pointer is then never so old that a signed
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
that has the same channel, bank and row. A bonded span is pending on both
channels and is ORed into the words of each. A read never falls on a write edge, so the next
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

The pointers are updated at the edge after the winner, for each channel c
that the grant takes:

* If p is at or before F_c or at or before base, both as they stand at that
  edge, F_c = p + L. Every quantum of [base, p + L) then lies in [base, F_c),
  which had none free, or in the new span. F_c at that edge reflects every
  earlier grant, so a grant that lands exactly at the end of the previous one
  moves it even when the search started from a value that missed that grant.
  The compare with base covers the edge at which F_c still trails a base that
  has just moved. The two compares are made in parallel, not against their
  maximum, to keep one subtraction on the path. A span that lies wholly behind
  a base that jumped during the search can leave F_c behind base, and F_c then
  takes base at the next edge.
* A grant after F_c leaves it in place. A bonded grant that starts after F_c
  on a channel leaves that channel's F_c behind the gap, and the resume
  entries let later requests of every mode start beyond it.
* For a single-channel or either request, the latest entry of class(L) on the
  winning channel becomes (p + L, L) and valid. The shortest entry of that
  class becomes (p + L, L) too when it is not valid or when L <= M_ck. A free
  run of L or more cannot start before S, because the start was safe for L,
  nor between S and p, because p is the earliest fit, nor in the new span. A
  bonded request updates no entry.
* A search without a fit updates nothing, so every later request of its class
  sweeps to the horizon again.

F_c moves only on a grant at or before it. When base passes a free gap that
F_c pointed into, F_c takes base, which can lie inside a booked span. Later
grants then land after that span, and F_c stays with base until the span
expires. Requests that start at F_c, an idle request of a class with no
lower-class entry among them, sweep that span.

The shortest entry is needed because lengths within a class differ. A 10G
grant of 14 TQ and a 25G grant of 47 TQ are both in class 0, and once the
latest entry holds the longer one, the shorter request cannot use it. It would
then start at C_ck, which the leftover of a gap behind a bonded grant can hold
far behind the booked span, and sweep.

Expiry clearing and initialization
----------------------------------

Whenever clr < w_now - 1, the timeline zeroes ring words behind ``now`` on both
channels. When the eight words clr + 1 to clr + 8 all lie behind ``now``, it
zeroes all eight at one edge, one in each bank, and advances clr by eight.
Otherwise it zeroes the single word clr + 1 and advances clr by one. The words
that clearing writes lie wholly behind the word of ``now``, and every span lies
at or after the base of its search's first read. Clearing and write-back
therefore never touch one word while ``mpcp_time`` advances by at most LEAD
from a search's first read to its write, which every LEAD that meets the rule
in `Start of a search`_ ensures. After a core reset the 16
banks are cleared in parallel, one row each cycle for 128 cycles, and then
clr = w_now - 1.

Clearing needs one edge every 64 TQ (about 1,126 cycles) in normal operation.
It takes an edge that would otherwise carry a speculative read of a later
window, never the first read of a search and never a write edge, and that
search reads the window one cycle later. Clearing never takes two edges in a
row while a search runs, so under full load it gets at least one edge in four.
With eight words at an edge, that keeps pace while ``mpcp_time`` advances by up
to 64 TQ (one word) each cycle, and clr then trails ``now`` by at most about 16
words, which pulls the horizon in by as much. Faster steps give no-fit results
until clearing catches up. A step of more than LEAD while a search is in
flight or a grant waits in the FIFO gives a grant whose start has passed, and
its span can land in ring words that clearing has passed, where it shows as
booked quanta one map period later. The core does not detect this.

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
flop and form four groups of four. After the first global placement the scan
flops are split at their x quantiles into four groups of equal size, group 0
in the west, and the fabric domain's flops count for group 0. Group 0 then
spans the west band and the LLID store with the band above it. The
chains are stitched by location inside their group, and no chain crosses a
group. The fabric domain's flops form the head of chain 0 and join its core
flops through a lockup latch that is open while the fabric clock is low.
The SRAMs are not scanned, and neither are the two retiming flops of the clock
control.

Each group has one core clock root, and group 0 also has the fabric clock root.
Each core root is placed at the middle of its group's x range, on the middle
row of the core, where its tree starts. A position that falls on an SRAM or its
halo moves to the nearer side of it. A root selects ``core_clk`` when ``scan_mode`` is 0
and the group's test clock when it is 1. The root muxes take the LVT flavour.
The test clock of group g is ``scan_clk`` delayed by g x 250 ps (typical,
within 20%) while the stagger select is 1, and undelayed while it is 0. The
delay line of group g is 4g HB4xp67 cells. Group 3's shift edge therefore comes
750 ps (typical) after group 0's, which spreads the shift current over four
instants.

The trunks from the west pins to the four roots are built by hand before the
tree. ``core_clk`` has one trunk. Its first buffer stands beside the pin, and a
buffer at the trunk fork drives a buffer at the west fork, which feeds roots 0
and 1, and a buffer at the east fork, which feeds roots 2 and 3. Each fork
lies at equal wire length to both roots of its pair, and the trunk fork at
equal wire length to both forks. ``scan_clk`` runs as one chain of buffers for
each group through the same points, with the stagger delay lines beside the
pins, so each group's test clock travels the same way as its core clock. The
trunk buffers are BUFx16f LVT cells, kept from later steps, and the trunk wires
run on M6 and M7 at twice the width and spacing of those layers. The tree
builder then builds only the trees below the roots.

The tree builder sizes each group's tree on its own, and the depths differ
from one placement to the next by up to 40 ps, which a trunk balanced by wire
length cannot follow. After the tree, buffers ahead of the earlier roots bring
every group's mean arrival at SS to within a few picoseconds of the latest
group's, at the core clock input of the four roots and at the test clock input
of the four roots and the fabric root. The last buffer of each root is sized
for the nearest mean. In ``scan_mode`` the fabric root would otherwise clock
its flops about 250 ps before the core groups. Routing moves the means apart
again by up to 26 ps, so the ECO repeats the balance on the extracted wires
for any group more than 10 ps short. The balance costs insertion delay, since
every group is brought to the latest tree.

``scan_en`` is retimed by a non-scan flop on the falling edge of ``scan_clk``
behind group 3's delay line, which is the latest copy whatever the stagger
select. A second such flop samples ``scan_en`` ANDed with ``scan_mode`` and
gives the stagger select. Both are 1 through shift and 0 through capture, and
they change only while every copy of ``scan_clk`` is low. The two flops take
their clock from a BUFx4 of their own behind the line, so that the line's last
stage drives only that buffer and the group 3 root. The SE pin of every flop
and clock gate gets the retimed enable ANDed with ``scan_mode``, which is 0 in
func. ``scan_en`` ANDed with ``scan_mode``, taken from the pins, holds every
functional output at 0 while the chains shift (see the interface
specification, section Ports). The retimed select would release them about
3.7 ns after the ``scan_clk`` edge at SS in the last load cycle, later than the
3.3 ns at which the 2.0 ns budget lets the tester strobe them, while the pins
release them by about 2.9 ns.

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
  register's clock root.
* The shift budgets count from one register near the mean test clock, which
  lies between groups 1 and 2 and moves by up to half a step with the choice
  of that register. The ports therefore do not rely on it. The ``scan_in`` of
  a group g chain passes 4g HB4xp67 cells beside its head, a copy of the
  group's stagger line, and each tail passes 4(3 - g) such cells beside its
  scan_out gate. Every chain then takes and gives data as group 3 does, at
  every corner. The functional outputs are held at 0 in shift, so their paths
  from early groups are not timed there, and the functional inputs reach only
  D and enable pins, which shift does not time.
* The cycles between shift and capture launch on one kind of edge and capture
  on the other. Their hold is that of the mode of the capturing edge, and
  capture has more than 3 ns of setup slack, so they need no mode of their own.
* The layout flow times one constraint set with ``scan_mode`` and ``scan_en``
  free and the stagger select at 0. A scripted repair stage after the clock
  tree times the shift constraints and repairs what remains (chain heads, SE
  tree, scan outputs). Global route keeps every buffer, so that setup repair
  there does not take the shift-only hold cells out as idle delay.
* The routed database goes through an ECO stage before the GDS. It repairs
  shift hold in one session for each corner, then balances the group roots,
  gives every port that meets logic without a buffer a kept port buffer, cuts
  each long routed net whose far loads see more than 256 ps of slew at SS with
  a BUFx12f halfway along, and repairs slew, load, hold and setup in the layout
  constraints at both corners. The long nets are the 190 to 210 um links
  between the intake on the west edge and the sizer, across the LLID store;
  routed round the SRAMs' pins on M5 to M7 they come to 230 to 330 um, and
  their wire, not their driver, sets the slew (a BUFx24 still gave 0.315 ns).
  The repeater is asked for halfway along, clear of the SRAMs, which is the
  pin channel between store banks 3 and 4; that channel is kept free of cells
  for the SRAMs' wires, so placement puts it in the nearest free rows, above
  the store at y = 91 to 93 um, and each half of the net runs about 180 um.
  It keeps its size through the round, since repairs on estimated wires had
  taken one down to BUFx2. The registers behind functional inputs get 10 ps more hold margin,
  hold repair pads only the ends that miss their margin, and setup repair aims
  at +20 ps at SS. Each round places only new and resized cells and routes
  again the nets whose pins changed. Every round times the wires as extracted,
  with the flow's dont-use list, and reads its constraints after the
  extraction, so that the port budgets take their reference register from the
  routed clock tree. The layout round reads them once more after it balances
  the roots, since the balance moves the mean arrival that the reference
  register is chosen by: read before it, the round had repaired an input path
  against a budget 3 ps looser than sign-off's.
  Shift repair leaves the report, grant and MPCP time port paths alone,
  because hold cells there would break their func budgets.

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
lane registers) is clock gated through ``zdba_icg``. The tree builder takes each
register clock gate as one of its sinks, so before the tree a gate whose
registers spread over more than 40 um is copied once for each part of them,
each gate is placed at the middle of its part, and a gate with more than 12
loads is sized up. Clock tree targets at SS are a skew of at most 30 ps within
each group (about one gate level of the cycle), the four core roots within
10 ps of each other in func, and an insertion delay of at most 350 ps. Each
SRAM clock pin has a clock gate of its own, an ICGx4 placed beside the pin just
outside the halo, whose clock pin is a leaf of the register tree. Every SRAM
input is driven from a flop, and hold repair keeps 20 ps of margin at the SRAM
pins, which covers the 10% derate of the model's 50 ps hold.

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
width of 431 um, so the core was first taken as 430 x 108 um. The cell area
was an estimate before synthesis. At RTL freeze the outline was fixed from the
frozen netlist's area at 62% starting utilization, which gave a core of
440.208 x 108.000 um. The die adds 2.16 um on every side, the smallest height
that is a whole number of rows and of M4 pitches, so it measures 444.528 x
112.320 um. Later RTL changes keep that outline. The bonded search start
added 3,850 cells, which raises the starting utilization to 63.4%; the
floorplan check allows up to 65% before the outline needs a new look.

The floorplan script derives the region widths from the synthesized area of
each unit. The LLID store takes its eight SRAMs and three pin channels, the west
band takes at least two 6 um halos and a 10 um band, and the rest of the width
is shared out at one cell density after the halos and the timeline SRAMs. The
table gives the widths planned before synthesis and those of the current
netlist, from the run record Floorplan regions of the current netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Region (west to east)
     - Planned
     - Current
     - Contents
   * - West band
     - 30 um
     - 22.0 um
     - AHB slave, crossing, reset synchronizers, clock entry
   * - LLID store
     - 190 um
     - 169.8 um
     - 8 x 256x128 SRAM flush with the south edge, the register block in the
       band above them
   * - Sizer band
     - 45 um
     - 26.6 um
     - sizer and request queue, fenced into a strip beside the LLID store
   * - Timeline
     - 165 um
     - 221.9 um
     - 16 x 128x64 SRAM in two rows of eight, and between the rows the search
       control, lanes, rotators, write-back, combine and grant output

The LLID SRAMs have all signal pins on their west edge in M4. They stand in
back-to-back pairs (banks 0 and 1, 2 and 3, 4 and 5, 6 and 7), with the west
SRAM of a pair unmirrored so its pins face west and the east one mirrored so its
pins face east, and 0.1 um between the two. Between pairs lie pin channels of
12 um, which placement blockages keep free for routing. The store is
8 x 16.72 um of macros and 3 x 12 um of channels, about 170 um, and its outer
pins face the halos of the west band and the sizer band. The SRAMs' height of
84 um leaves a band of 19 um above them after a 5 um halo, which the placer
gives to the register block, with the intake beside it in the west band. Its
wires to the SRAM channels and to the sizer cross the SRAM pairs on M6, which
global route allows for by keeping only a tenth of M4 to M7 back for pin
access. A fence that put the intake into the band made group 0 of the scan
clock tree an L along the west and north edges, with 100 to 270 ps of skew,
so it was taken out again (run record Closure: congestion, intake fence and
group 0's clock tree).

The timeline SRAMs stand in two rows of eight. Channel 0 lies along the north
edge and channel 1 along the south edge, and channel-0 bank b stands directly
above channel-1 bank b. Each row holds four back-to-back pairs (banks 0 and 1,
2 and 3, 4 and 5, 6 and 7, west to east), unmirrored bank to the west, so every
pair's pins face outwards into a pin channel of about 19 um. The two end gaps,
where bank 0 faces the sizer band and bank 7 the east edge, are about 11 um wide.
The band between the rows, about 55 um high after the halos, holds the lanes,
the rotators, the write-back logic, the combine and ``zdba_grant_out``. The
grant output is fenced into a strip along the foot of that band, over its pins,
and the sizer into a strip of the sizer band beside the LLID store, each sized
for a cell density of 0.5 to leave room for repair. Left free, the placer took
the sizer into the west band and the grant output with it, 400 um from its
pins. The rows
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
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[127:0]`` over the intake, and
       ``mpcp_time[31:0]`` over the sizer band
     - 162
   * - South
     - ``gnt_valid``, ``gnt_ready``, ``gnt_data[127:0]``, under the grant output
     - 130
   * - West
     - from the south, ``scan_mode``, ``scan_en``, ``scan_in[15:0]`` and
       ``scan_out[15:0]`` in the lowest 30% of the edge, the clocks and resets
       up to 55%, and AHB-Lite (90) above them
     - 129
   * - East
     - none
     - 0

The report pins get about 1.3 um each over the 170 um of the LLID store, and
the west pins 0.56 um (AHB-Lite) to 1.0 um (scan) each, all many times the M5
and M4 track pitch of 0.048 um. North and south pins are on M5 and west pins on
M4. Signals use M1 to M7.

Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 vertical straps on a 2.7 um pitch, M6
horizontal straps on a 5.4 um pitch, M7 vertical strap pairs on a 10 um pitch,
an M8 mesh of 2.0 um straps on a 6 um pitch, and an M9 mesh of 1.76 um straps
on a 5.56 um pitch, nine of each net per bump pitch. From M7 up, each VSS strap
lies half a pitch from a VDD strap. The M5 pitch is half the
platform's, because the drop gathers between the rails and M6. Over every SRAM,
M5 straps of a grid of their own cross the macro's horizontal M4 supply
stripes. The SRAMs draw their current through the M6 and M7 crossings over
them. With M6 every 10.8 um the timeline SRAMs sat 3.4% low, and with one M7
pair in 20 um 5.5% low, which set the M6 pitch and the M7 pairs. The M7 pairs,
0.544 um wide, leave about 89% of M7 to signals. No signal routes above M7, so
M8 and M9 are as dense as the rules allow. M8 takes the widest straps that the
layer allows (2.0 um) at the 1.0 um spacing of wide metal, and M9 the widest
that this spacing leaves at nine straps of each net per bump pitch. M8 and M9
are thin (0.4 ohm a square), and a bump of each net stands only every 70 um,
so the timeline SRAMs in the die's corners draw their current across M8 from
bumps 40 to 70 um away. With M8 every 10 um they sat 2.5% (VDD) and 2.8% (VSS)
low, and with M8 every 6 um 2.1% and 2.0%.

The bumps stand in one array of sites on a 50 um pitch, centred on the die with
every 16 um pad inside it, so 9 by 2 sites fall on the block. VDD and VSS
alternate like a checkerboard (VDD where the column and row numbers add up to
an odd number), so no two bumps stand closer than 50 um, and each rail has 9
bumps. Every column holds bumps of both nets, so the M9 straps are placed a
quarter of their pitch to either side of the bump columns, VDD on one side and
VSS on the other, and each pad covers three straps of each net. The IR
analysis feeds the grid at points 2 um apart along those three straps under
each pad of the net. M8 and M9 are given resistance values from the extraction
rules, because the platform gives them none.

The requirement allows 3% static drop per rail at 1.25 times peak power. Static
drop scales with current, so at the measured power the bar is 3 / 1.25 = 2.4%.
The functional analysis takes its power from the full-load window of the
testbench's workload run, in which every LLID reports, with 1.5 mW for each
128x64 and 3.0 mW for each 256x128 SRAM (48 mW in all). The shift analysis
takes the shift run after the checkerboard has passed through the longest
chain: the run shifts 1,100 cycles to fill the chains and then a window of 100
cycles at the 5 ns shift clock, in which every scan flop toggles each cycle.
The power is taken over that window alone, with 0.1 mW for each SRAM. Both
are variants of one sign-off configuration and must both pass, and both IR
maps are hand-off views.
