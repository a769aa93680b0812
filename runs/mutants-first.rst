First mutant run
================

``signoff run signoff/zastrugi_dba.toml --only mutants -j 4`` took 6 minutes.
The control-logic draw passed; the draw over all modules caught 23 of 30
(76.7%, the bar is 85%)::

  survivor 8:  zdba_sram_256x128.sv:37 rdata[11] of bank 6 stuck at 0
  survivor 14: zdba_delay_line.sv:15 tap[7] of the group-3 line stuck at 1
  survivor 16: zdba_clock_reset.sv:65 stagger_sel_n inverted
  survivor 17: zdba_scan_out_gate.sv:9 scan_mode inverted at the AND of chain 0
  survivor 19: zdba_timeline.sv:457 constant of 'scan_end_gap - LANES', bit 2
  survivor 25: zdba_timeline.sv:197 '!taken' stuck at 0 in a start candidate
  survivor 28: zdba_search_lane.sv:38 lane 0 low free run, bit 2 stuck at 1

Four survivors sit in the scan and clock structure, whose effect zero-delay
RTL simulation cannot show or whose input is tied low until the layout
stitches the chains; bit 11 of an LLID entry is a reserved bit that is always
written 0. The other three are search details that no run reaches yet. They
get better tests (a fragmented-map run with exact earliest-fit checks,
exact latency of late windows, register access in capture mode); the design
and the draw stay as they are.
