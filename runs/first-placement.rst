First placement: the LLID entry path
====================================

The first placement of the whole design (7 lanes, flow's placement repair
included) missed the slow corner by 350 ps, with TNS -79.6 ns. Every one of the
worst endpoints was a stage-3 register of the intake, fed from the LLID SRAMs::

  u_intake.s3_profile[57]/D   required 856.15   arrival 1206.01   slack -349.86
  u_intake.s3_profile[52]/D   required 858.38   arrival 1169.47   slack -311.09
  u_intake.s3_elapsed[12]/D   required 858.17   arrival 1169.25   slack -311.08

The path ran from the SRAM's clock (240 ps to its output, with the 10% macro
derate) over two long nets of about 128 ps each to the 8:1 bank mux across the
190 um store, then through the profile index into the 32-entry profile table
of the registers and back. Even the elapsed-time subtract straight after the
bank mux failed by 311 ps. The cause is the plan's stage budget, which put the
SRAM output, bank mux, profile read and subtract in one cycle, not the
placement.

Fix: the raw entry is registered straight behind a one-hot bank mux, and the
profile read and elapsed time move to the next edge. The latency from report to
grant became 13 cycles, which is the specification's bar; the plan's spare
cycle is gone.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
stage-3 worst slack (SS)    -350 ps      see `placement-8-lanes.rst`_
report-to-grant latency     12 cycles    13 cycles
==========================  ===========  ===========

.. _placement-8-lanes.rst: placement-8-lanes.rst
