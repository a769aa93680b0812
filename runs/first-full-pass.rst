First full pass and RTL freeze
==============================

The frozen RTL (commit 670c0b3, with the bench of 8b2e053) was taken through
the layout flow to GDS at commit aa7cca8, and the whole sign-off ran on that
layout in both power variants (``signoff run signoff/zastrugi_dba.toml
-D variant=func|shift -j 4 --record``). The flow took 7 minutes from synthesis
to GDS on 4 threads, and each sign-off run about 50 to 75 minutes.

Layout flow
-----------

Three changes brought routed setup at SS from -102.5 ps to met, beside the
timeline rows (``timeline-rows.rst``):

.. list-table::
   :header-rows: 1

   * - Change
     - routed setup WNS / TNS at SS
     - hold SS / FF ps
     - hold buffers
   * - two rows, fences, clearing fix (before)
     - -102.5 ps / -57.0 ns
     - +12.2 / -6.1
     - 5.9%
   * - scan fixes, sizer, intake and register paths
     - -78.2 ps / -32.0 ns
     - +22.6 / +4.3
     - 5.9%
   * - timeline rotation without the variable shift, M6 every 5.4 um
     - -47.5 ps / -1.6 ns
     - +16.1 / +3.8
     - 6.1%
   * - 80 ps of setup margin in synthesis
     - +3.3 ps / 0
     - +2.4 / -10.0
     - 6.1%
   * - hold repair with 20 ps in hand
     - -5.2 ps / -0.01 ns
     - +1.8 / +4.9
     - 7.6%
   * - hold repair with 15 ps in hand (frozen layout)
     - +1.2 ps / 0
     - -0.3 / -4.8
     - 6.7%

The frozen layout has 102,787 cells and 14,388 um2 of cell area, no router
violation and no unrouted net. The stagger step at the group test roots,
from ``make clock-corners``, is 317 to 362 ps at SS, 201 to 250 ps at TT and
147 to 188 ps at FF::

  corner mode   group  flops   root_ps    min_ps   mean_ps    max_ps   skew_ps
  TC     shift  0       3904     286.6     427.3     455.2     470.3      43.0
  TC     shift  1       3904     527.8     691.8     704.7     714.9      23.1
  TC     shift  2       3903     782.6     903.8     914.0     925.8      22.0
  TC     shift  3       3900     945.8    1109.5    1115.5    1124.3      14.8

Sign-off, functional power variant
----------------------------------

Passing: lock, size, placement, design, structure, grid, lvs, equiv, macros,
bench, rtl, parasitics, corners, power, coverage, routing. The misses::

  fail setup/func/SS: -0.006966 ns, u_intake.s3_stamp[0] to u_intake.s4_elapsed[5]; 2 of 33958 endpoints miss
  fail output_hold/shift/SS: -0.10523 ns, u_intake.rpt_ready_q to rpt_ready; 1 of 180 endpoints miss
  fail hold/shift/SS: -0.026617 ns, scan_in[4] to u_sizer.store[0][20]/SI; 1 of 31732 endpoints miss
  fail hold/capture/FF: -0.003635 ns, rpt_data[58] to u_intake.skid_payload[42]/D; 11 of 47820 endpoints miss
  fail slew/func/SS: 1 pins over; worst hold45976/Y 0.3317 ns (at most 0.32)
  fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[10], ...
  fail drop/VDD: 2.7691 % (at most 2.4), 19.4 mV at u_timeline.g_map[1].g_bank[3].u_sram.u_macro
  fail static/u_*: scan_out*: matches no crossing that an earlier entry has not taken

The crossing entry for the chain tails was needed only while the scan_out
gates were wired wrong, and it is removed from the configuration. Placement
removed 12 of the 16 scan_out port buffers. A trial run that marks them
dont-touch kept all 16, but its routed setup at SS moved to -50.9 ps (TNS
-1.5 ns) through placement noise alone, so that change waits for the next
closure round together with an ECO for the hold and slew items. VSS drop
passes.
The remaining checks of both variants are summarized in the README and carry
rows in ``signoff/pending``.

Sign-off, shift power variant
-----------------------------

On the same layout, 23 checks pass, crossings among them. Timing, the slew
and port buffer items, the shift port skew and the mutant score are the same
as in the functional variant. The drop is 0.89% on VDD and 0.70% on VSS at
59 mW, so the drop row now names the functional variant alone; this run read
the older, unnarrowed row and reports it as a row with nothing under it. The
run read the pending list before the electrical and clocks rows were added,
so it reports those two checks as failed rather than open.
