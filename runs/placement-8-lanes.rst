Placement at 8 lanes (commit cc0f20b)
=====================================

``make place check-floorplan`` on commit cc0f20b: 83,140 synthesized cells,
62.0% starting utilization on a 434.7 x 108.0 um core (die 439.0 x 112.3 um),
64.3% after placement, every floorplan and scan check passing (16 chains of
865 or 866 flops, boundaries of the four groups at 172.5, 261.8 and 361.5 um,
663 clock gates with SE on the scan enable). The figures below are before the
flow's timing repair::

  unit        endpoints   WNS ps     TNS ps     worst endpoint
  u_intake          158   -481.7    -16021.2   u_intake.s3_entry[80]/D
  u_regs             21   -275.8     -1387.6   u_regs.cfg_rdata[4]/D
  u_timeline       1343   -239.1   -159115.2   u_timeline.rotate_pair_free[896]/D
  u_sizer             9    -65.7      -352.6   u_sizer.codewords[5]/D

  corner slow  setup WNS  -481.7 ps  TNS -176876.6 ps  hold WNS  19.2 ps
  corner fast  setup WNS    57.9 ps  TNS       0.0 ps  hold WNS  -0.9 ps

The intake's stage 3 is still the worst: its one-hot bank select fans out
across the whole store and the placer strings buffers on it. The register
read mux and the timeline's rotation to the pair-free flags (about 25 levels)
follow. A run on the 7-lane netlist with the flow's placement repair reached
-29 ps, which shows how much of this is unbuffered wire. The next changes
are RTL: a select per bank in the store, a shallower register read mux and a
split of the rotation's pair-free logic.

Not run here: clock tree, routing, and every sign-off check after placement.
