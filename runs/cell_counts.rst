Cell counts by search lanes
===========================

==============  ==========  ==========  ==========
Unit            6 lanes     7 lanes     8 lanes
==============  ==========  ==========  ==========
u_timeline      50,516      53,802      59,637
u_regs          9,386       9,333       9,227
u_intake        7,316       7,288       7,989
u_sizer         3,897       3,803       3,809
u_grant_out     1,906       1,919       1,873
u_cdc           384         382         382
u_ahb_slave     254         253         255
u_clock_reset   55          55          55
top             22          21          21
Total           73,736      76,856      83,248
Cell area       9,870 um2   10,382 um2  11,374 um2
Registers       12,657      13,253      14,695
==============  ==========  ==========  ==========

Every column comes from the flow's synthesis settings (``make synth``, and
``make synth SEARCH_LANES=N`` into a separate build folder): slow libraries,
every register kept, clock gates inferred and the 24 SRAMs counted apart. The
6 and 7 lane columns were taken from one RTL version, and the 8 lane column
from the later RTL that the layout now uses, whose intake has one more stage.
The lanes add cells to the timeline, and the other units differ by under 10%.
At 8 lanes the design comes nearest the planned 82,000 cells. The area counts
plain flops, and the floorplan adds the scan flops' extra area when it sizes
the outline.
