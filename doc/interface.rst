====================================
Zastrugi-DBA interface specification
====================================

``zastrugi_dba`` takes decoded MPCP REPORTs and the MPCP local time on its
north edge, sends grants to the GATE generator on its south edge, and is set
up through an AHB-Lite slave on the fabric clock on its west edge. This
document gives what you see at those ports and in the registers. How the core
computes credits, lengths and grant positions is in the Zastrugi-DBA design
specification, sections Credits and grant sizing and Timeline map and search.
Times are in 16 ns time quanta (TQ) unless a unit is given.

Ports
=====

Every output is driven from a flop through at most the gate of the shift hold
below, ``scan_out`` aside. Every input is
registered before use, except ``gnt_ready``, which feeds the grant FIFO, and
``rpt_valid`` and ``rpt_data``, which enter the report skid buffer. The budget
is the delay outside the block, counted from the mean clock arrival at the
registers. In shift and capture every port is held to 2.0 ns against
``scan_clk``. Every port is timed with a BUFx4 driver and a 10 fF load.

While ``scan_mode`` and ``scan_en`` are both 1, the functional outputs
(``rpt_ready``, ``gnt_valid``, ``gnt_data``, ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata``) are held at 0. The hold follows the two pins through gates
alone, about 0.4 ns at SS, so with ``scan_en`` inside its 2.0 ns budget the
outputs show their flops again about 2.9 ns after the ``scan_clk`` edge of the
last load cycle, before the 3.3 ns at which their own budget lets you strobe
them. In capture they show their flops. Note that the ports read 0 from the
moment ``scan_en`` rises, one edge before SE reaches the flops, and show the
flops again from the moment it falls, while SE is still 1. The hold is needed because
the stagger launches group 0 up to 1.5 steps ahead of the mean test clock that
the port budgets count from, and the functional budgets leave no room for hold
delay.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 10 10 49

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.1 GHz (0.909 ns)
   * - ``fab_clk``
     - in
     - 1
     -
     -
     - fabric clock, 10 to 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, at least 8 ``core_clk`` cycles
   * - ``fab_rst_n``
     - in
     - 1
     - async
     -
     - fabric reset, active low, at least 8 ``fab_clk`` cycles
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - test clock, 200 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 in shift and capture, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan
     - 2.0 ns
     - 1 for shift, 0 for capture
   * - ``scan_in``
     - in
     - 16
     - scan
     - 2.0 ns
     - head of chain i on bit i
   * - ``scan_out``
     - out
     - 16
     - scan
     - 2.0 ns
     - tail of chain i on bit i, ANDed with ``scan_mode``
   * - ``rpt_valid``
     - in
     - 1
     - core
     - 410 ps
     - a report is offered
   * - ``rpt_ready``
     - out
     - 1
     - core
     - 410 ps
     - the block takes a report at this edge if ``rpt_valid`` is 1
   * - ``rpt_data``
     - in
     - 128
     - core
     - 410 ps
     - report word
   * - ``mpcp_time``
     - in
     - 32
     - core
     - 320 ps
     - MPCP local time in TQ
   * - ``gnt_valid``
     - out
     - 1
     - core
     - 380 ps
     - a grant is offered
   * - ``gnt_ready``
     - in
     - 1
     - core
     - 380 ps
     - the receiver takes the grant at this edge if ``gnt_valid`` is 1
   * - ``gnt_data``
     - out
     - 128
     - core
     - 380 ps
     - grant word
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - 1.0 ns
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - fab
     - 1.0 ns
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - 1.0 ns
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - 1.0 ns
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - 1.0 ns
     - transfer size, only 2 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - 1.0 ns
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - 1.0 ns
     - the bus's ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - 1.0 ns
     - 0 while the slave inserts wait states and in the first cycle of an
       ERROR response, 1 otherwise
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - 1.0 ns
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - 1.0 ns
     - read data

Handshakes
==========

Reports and grants use valid and ready. A word passes at a rising edge of
``core_clk`` at which both are 1.

``rpt_ready`` comes from a flop. A report is taken at every edge at which
``rpt_valid`` and ``rpt_ready`` are both 1, and the skid buffer holds the one
that arrives while the block is lowering ``rpt_ready``. The block does not
need ``rpt_valid`` or ``rpt_data`` to be held while ``rpt_ready`` is 0. It keeps
``rpt_ready`` at 0 while CTRL.sched_enable is 0, during a core reset, the
initialization and the quiet period, and whenever the request queue has no room
for every report in flight and one more.

``gnt_valid`` stays 1 and ``gnt_data`` stays unchanged from the edge at which a
grant is offered until the edge at which it is taken. No path runs from
``gnt_ready`` to ``gnt_valid`` or ``gnt_data`` within a cycle. Grants leave in
the order in which their reports were taken. The block never withdraws or moves
a grant that waits for ``gnt_ready``, so you must take grants soon enough for
them to reach the ONU before their start. The core does not bound that wait,
and LEAD must cover it (see Grant placement).

``mpcp_time`` must never go back, and it may advance by at most 64 TQ per
``core_clk`` cycle. It passes one boundary register, and that registered value
is the ``now`` of the design specification. Larger steps give no-fit results
until expiry clearing has caught up. ``mpcp_time`` must not advance by more
than LEAD between a search's first read and the moment its grant is taken.
A larger step gives a grant whose start has passed, and its span can stay
booked in the ring one map period later. The core does not detect this.

AHB-Lite
--------

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY get OKAY with no wait.
Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses are accepted.
Any other size or alignment ends with ERROR without reaching the core.
FAB_STATUS is answered by the slave without wait states. Every other access
crosses into the core through a four-phase request and acknowledge handshake,
and ``ahb_hreadyout`` is 0 until it is done. The number of wait states depends
on the two clocks and on the traffic in the core, and is not fixed. Accesses
are served one at a time and take effect in the order in which the master
starts them.

ERROR is the two-cycle AHB error response. It ends an access to an
unmapped address, a write to a read-only register or to the map, any access but
FAB_STATUS before ``core_ready`` is 1, and a transfer with the wrong size or
alignment.

Data formats
============

Report word (``rpt_data``)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 10:0
     - LLID
   * - 15:11
     - reserved, ignored
   * - 35:16
     - queue 0 length in bytes
   * - 55:36
     - queue 1 length in bytes
   * - 75:56
     - queue 2 length in bytes
   * - 95:76
     - queue 3 length in bytes
   * - 127:96
     - REPORT timestamp (MPCP time in TQ)

Grant word (``gnt_data``)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 10:0
     - LLID
   * - 11
     - channel 0 used
   * - 12
     - channel 1 used (both bits set for a bonded grant)
   * - 13
     - assured, 1 when the assured credit covered the grant
   * - 15:14
     - rate: 0 for 10G, 1 for 25G, 2 for a 50G ONU on one channel, 3 for 50G
       bonded
   * - 47:16
     - start: the MPCP time at which the ONU starts to send, which is the first
       arrival quantum p less the RTT (modulo 2^32)
   * - 63:48
     - length L in TQ, overhead included, at most 448
   * - 83:64
     - granted payload bytes G
   * - 95:84
     - FEC codewords n (at most 63)
   * - 127:96
     - timestamp of the REPORT that caused the grant

LLID entry
----------

Each LLID has one 128-bit entry. AHB word k of an entry holds bits 32k + 31 to
32k. Every field can be read and written. Reserved bits read 0, and a write
forces them to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Bits
     - Word
     - Field
   * - 0
     - 0
     - enable
   * - 3:1
     - 0
     - channel mode: 0 10G on ch0, 1 25G on ch0, 2 50G ONU on ch0 only, 3 50G
       ONU on ch1 only, 4 50G on either channel, 5 50G bonded, 6 and 7 act as
       disabled
   * - 8:4
     - 0
     - profile index
   * - 15:9
     - 0
     - reserved
   * - 31:16
     - 0
     - RTT in TQ
   * - 39:32
     - 1
     - laser on time in TQ
   * - 47:40
     - 1
     - laser off time in TQ
   * - 59:48
     - 1
     - sync time in TQ
   * - 63:60
     - 1
     - reserved
   * - 83:64
     - 2
     - peak credit in bytes
   * - 103:84
     - 2, 3
     - assured credit in bytes (bits 11:0 in word 2 bits 31:20, bits 19:12 in
       word 3 bits 7:0)
   * - 127:104
     - 3
     - last update time, MPCP time[23:0]

The assured credit spans two AHB words. Write credits while the LLID's enable
bit is 0, so that no report uses a half-written value.

SLA profile
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - assured rate, bytes per TQ x 256
   * - 0
     - 31:16
     - peak rate, bytes per TQ x 256
   * - 1
     - 19:0
     - maximum grant in bytes
   * - 1
     - 27:20
     - guard time in TQ
   * - 1
     - 31:28
     - reserved

A rate of 1 Gb/s is 2 bytes per TQ, which is written as 512.

Registers
=========

Addresses are byte addresses. Every register is 32 bits wide. Reserved bits
read 0 and ignore writes. The reset value of a core register is the value after
a core reset, and the core registers can be read once ``core_ready`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - FAB_STATUS
     - RO
     - 0x2DBA0002
     - [31:16] identifier 0x2DBA, [1] quiet, [0] core_ready, both
       synchronized into the fabric domain. Served by the fabric side, so it
       can be read at any time outside a fabric reset.
   * - 0x0004
     - CTRL
     - RW
     - 0x00000001
     - [0] sched_enable, 0 holds ``rpt_ready`` at 0. [8] writing 1 clears
       STATUS.clipped, reads 0.
   * - 0x0008
     - STATUS
     - RO
     - 0x00000003
     - [0] init_done, [1] quiet, [2] clipped (sticky), set when the sizer
       clamps a request's L to 448, whether or not its search finds a fit.
       It is set one cycle after the report takes effect (see Where requests
       meet), which is 8 cycles after the handshake when the report does not
       wait.
   * - 0x000C
     - LEAD
     - RW
     - 0x00000800
     - [15:0] lead in TQ (2,048)
   * - 0x0010
     - HORIZON_GUARD
     - RW
     - 0x00000040
     - [15:0] guard in TQ (64)
   * - 0x0014
     - CNT_REPORTS
     - RO
     - 0
     - reports taken at the port, 32 bits, wraps
   * - 0x0018
     - CNT_GRANTS
     - RO
     - 0
     - grants taken at the port
   * - 0x001C
     - CNT_NOFIT
     - RO
     - 0
     - searches that found no fit
   * - 0x0020
     - CNT_DROPPED
     - RO
     - 0
     - reports on disabled LLIDs
   * - 0x0024
     - CNT_NOREQ
     - RO
     - 0
     - reports that gave G = 0
   * - 0x0100 to 0x01FC
     - PROFILE
     - RW
     - 0
     - profile p word k at 0x0100 + 8p + 4k
   * - 0x4000 to 0x7FFC
     - MAP
     - RO
     - 0
     - channel c ring word w half h at 0x4000 + 0x2000c + 8w + 4h. Bit i is
       quantum 64w + 32h + i.
   * - 0x8000 to 0xFFFC
     - LLID
     - RW
     - 0
     - LLID l word k at 0x8000 + 16l + 4k

Every other address is unmapped. STATUS.init_done always reads 1, because
STATUS can only be read once the core is ready. Poll FAB_STATUS.core_ready
instead. STATUS reads 0x00000003 when it first becomes readable and 0x00000001
once the quiet period has ended.

CNT_REPORTS and CNT_GRANTS count one ``core_clk`` cycle after the handshake at
their port. CNT_DROPPED and CNT_NOREQ count at the edge at which the report
takes effect, which for a dropped report is the edge at which its entry would
be written, and CNT_NOFIT counts 3 to 6 cycles after the search ends (see Where
requests meet for both).

When no report is in flight and no grant waits at the port, CNT_REPORTS equals
the sum of CNT_GRANTS, CNT_NOFIT, CNT_DROPPED and CNT_NOREQ, modulo 2^32.

Reset behaviour at the ports
============================

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - Core reset and initialization
     - Quiet period
     - Fabric reset
   * - ``rpt_ready``
     - 0
     - 0
     - unchanged
   * - ``gnt_valid``
     - 0, and grants waiting in the FIFO are dropped
     - 0 (no report has been taken)
     - unchanged
   * - AHB, FAB_STATUS
     - OKAY, reads 0x2DBA0002 (quiet 1, core_ready 0)
     - OKAY, reads 0x2DBA0003 (quiet 1, core_ready 1)
     - ``ahb_hreadyout`` 1, OKAY, nothing is taken
   * - AHB, other addresses
     - ERROR
     - served
     - ``ahb_hreadyout`` 1, OKAY, nothing is taken

``core_ready`` rises 258 to 260 ``core_clk`` cycles after ``core_rst_n``
rises, because the release passes a two-stage synchronizer and the LLID store
then takes 256 cycles to clear. The quiet period then lasts until
``mpcp_time`` has advanced 65,536 TQ, so every grant sent before the reset has
passed before a new report is taken. After a core reset every LLID entry,
profile and map word is 0, so every LLID is disabled until you set it up again.

FAB_STATUS reads 0x2DBA0001 once the quiet period has ended. Its two bits pass
separate synchronizers, so a read can still give the earlier value for two or
three ``fab_clk`` cycles after the core changes a bit. A core reset clears core_ready at its first
``core_clk`` edge and sets quiet, if it was 0, at the next. A reset after the
quiet period can therefore give one read of 0x2DBA0000 between the two
changes. The core never changes both bits in one cycle, so no other value is
read. The fabric side learns of a core reset only from core_ready, which stays
0 for at least 263 ``core_clk`` cycles (239 ns). Because core_ready passes a
two-stage synchronizer, the fabric can still start a crossing transfer on the
earlier value 1 for up to two ``fab_clk`` cycles after the reset, and the
core's request synchronizer adds up to three ``core_clk`` cycles. At the
lowest ``fab_clk`` frequency (10 MHz, period 100 ns) such a transfer reaches
the core at most 203 ns after core_ready falls, while the core still
initializes, and it ends with ERROR. The fabric therefore always sees the
reset and ends a crossing transfer that the reset interrupted.

During a fabric reset the AHB master is expected to be in reset too. A transfer
presented then is ignored. A write has no effect, and the read data is not
valid. The fabric reset ends inside the block on the third rising edge of
``fab_clk`` after ``fab_rst_n`` rises, because the release passes a two-stage
synchronizer, and a transfer presented before that edge is also ignored. You
must therefore keep the bus idle for three ``fab_clk`` cycles after
``fab_rst_n`` rises. From then on FAB_STATUS can be read at once, and a core
access starts as soon as the core's acknowledge of any earlier transfer has
fallen.

Grant placement
===============

The arrival quantum p of a grant is its start plus the LLID's RTT. The core
books the earliest fit of the request: the smallest p at or after now + LEAD,
taken at the first read of its search, from which L quanta are free and end
within the horizon (see Timeline map and search in the design specification).
The channel mode decides where the quanta must be free.

LEAD therefore counts from that read, and you must set it to at least the
largest RTT, plus the time the GATE message needs to reach the ONU, plus the
time from the read until the grant is taken. A grant is offered 4 cycles after
the read when it fits the first window of its search, one cycle later for each
further window, and is then taken when ``gnt_ready`` allows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Channels
   * - 0, 1, 2
     - channel 0
   * - 3
     - channel 1
   * - 4
     - channel 0 or channel 1, whichever gives the earlier fit, channel 0 on
       a tie
   * - 5
     - channels 0 and 1 together

The core starts each search from pointers that it keeps for each channel and
length. They only shorten the search, so the grant is the same whichever
pointers a search uses.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free. Where the order is free, the
result is always that of one of the orders, never a mix of the two.

A report takes effect when its LLID entry is written back, 7 ``core_clk``
cycles after its handshake when nothing waits ahead of it. An access can be
held in the first stage of the read-modify-write pipeline for up to 7 cycles
while an earlier access to the same LLID or bank completes, and it reaches the
write-back 6 cycles after it leaves that stage. Refunds, and then LLID accesses
from AHB, take the stage ahead of a waiting report. Besides the access already
in the stage, at most 9 refunds and 5 LLID accesses (they come at most once in
23 cycles) can go ahead of a report. With its own hold that makes 16 holds, so
a report takes effect at most 16 x 7 + 6 = 118 cycles after its handshake. A
search ends 3 cycles after it reads its last window, and its refund takes
effect 10 to 25 cycles later. An AHB access takes effect between its address
phase and the end of its data phase. A report uses the profile words as they
stand 4 cycles before its entry is written back, and its search uses LEAD as it
stands one cycle and HORIZON_GUARD as it stands two cycles before its first
read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Report and AHB access on one LLID entry
     - Both pass through the one read-modify-write pipeline. If they reach its
       first stage in the same cycle, the AHB access goes first. Otherwise they
       take effect in the order in which they reach it, and the second reads
       the entry after the first has written it, so no update is lost. Because
       the crossing delay varies, the order seen from the ports is free. An
       AHB read returns the entry with every earlier access applied.
   * - Two reports for one LLID in adjacent cycles
     - Both can be taken. The second waits until the first has written the entry
       back (its read comes 7 cycles after the first's) and then sees the
       first's credits and last update time. Its elapsed time counts from the
       first report's timestamp, and is 0 if its own timestamp is older.
   * - Refund and a new report on one LLID
     - The refund has priority when both wait for the first stage. Otherwise
       they take effect in the order in which they reach it. Since a refund
       follows the end of a search, that order is free as seen from the ports.
       The report's G depends on whether the refund came first.
   * - Map read and a search on one timeline bank
     - The search's write and first read come first. The map read takes the
       next edge that would otherwise carry a speculative read, and returns the
       word as written by every earlier write. A span is written no later than
       one cycle after its grant is first offered, so a map read started after
       you see the grant returns it.
   * - Expiry clearing and span write-back
     - They never share an edge. They never share a word while ``mpcp_time``
       advances by at most LEAD from a search's first read to its write,
       because clearing zeroes words behind the current time and every span
       lies at or after now + LEAD at that read. Their order is free.
   * - ``gnt_ready`` at 0 with the grant FIFO full
     - ``gnt_valid`` and ``gnt_data`` hold. No search starts while fewer than
       two FIFO slots are free, the request queue fills, and ``rpt_ready``
       falls once no room is left for another report. No grant is lost or
       reordered. When ``gnt_ready`` returns, one grant leaves each cycle.
   * - Core reset during a crossing transfer
     - The transfer ends with OKAY if the core had finished it before the fabric
       side saw ``core_ready`` fall, else with ERROR. Either way the reset
       returns every core register to its reset value. A later core access
       ends with ERROR until ``core_ready`` is 1.
   * - Fabric reset during a crossing transfer
     - The AHB transfer is abandoned. If the request had reached the core, the
       core performs it exactly once with the address and data of the
       transfer, otherwise not at all.
   * - AHB access while the core clears after reset
     - ERROR, except FAB_STATUS. During the quiet period every access is
       served.
   * - Two grants that would overlap
     - Never given. On each channel the arrival intervals [p, p + L) of all
       grants sent since the last core reset are disjoint, and after the
       quiet period they are also disjoint from every grant sent before it.
       A search sees the span of the search before it even when that span is
       not yet written. Grants on different channels may overlap in time.
   * - Wrap of ``mpcp_time``
     - Nothing changes. Times are compared as signed 32-bit differences, the
       start field wraps modulo 2^32, and the map index uses time[15:0].
       Elapsed times use time[23:0] (see Credits and grant sizing in the
       design specification), so an LLID that has not reported for 2^23 to
       2^24 TQ (134 to 268 ms), modulo 2^24, accrues nothing at its next
       report.
   * - AHB write to a profile and a report that uses it
     - The report uses each 32-bit profile word either before or after the
       write. The order is free.
   * - AHB write to LEAD or HORIZON_GUARD during searches
     - A search uses the old or the new value. The order is free. Raising
       LEAD keeps the earliest-fit rule. After LEAD is lowered, grants can
       start later than the earliest fit until the old pointers have expired
       (see Timeline map and search in the design specification).
   * - CTRL.sched_enable set to 0 with reports in flight
     - ``rpt_ready`` falls. Every report already taken is completed and can
       still give a grant.
   * - STATUS.clipped set by a clamp at the edge at which CTRL[8] clears it
     - The bit stays set, so no clamp goes unseen.
   * - Counter read while the counter changes
     - The value before or after the change. The order is free.
