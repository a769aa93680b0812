Cell counts by search lanes
===========================

==============  ==========  ==========
Unit            6 lanes     7 lanes
==============  ==========  ==========
u_timeline      50,516      53,802
u_regs          9,386       9,333
u_intake        7,316       7,288
u_sizer         3,897       3,803
u_grant_out     1,906       1,919
u_cdc           384         382
u_ahb_slave     254         253
u_clock_reset   55          55
top             22          21
Total           73,736      76,856
Cell area       9,870 um2   10,382 um2
Registers       12,657      13,253
==============  ==========  ==========

Both columns come from the same RTL and the flow's synthesis settings
(``make synth``, and ``make synth SEARCH_LANES=6`` into a separate build
folder): slow libraries, every register kept, clock gates inferred (574 at 7
lanes) and the 24 SRAMs counted apart. The lanes add cells to the timeline
alone, and the other units stay within 3% of each other. The step from 6 to 7
lanes is 3,120 cells, but a run at 8 lanes gave 83,140, so 8 lanes come
nearer the planned 82,000 than 7 do. Without clock gates, 7 lanes give 80,739
cells. The area counts plain flops, and the floorplan adds the scan flops'
extra area when it sizes the outline.
