include = [
  "signoff/zastrugi_dba.limits.toml",
  "signoff/zastrugi_dba.$variant.toml",
  "signoff/zastrugi_dba.bumps.toml",
  "signoff/zastrugi_dba.scan.toml",
]
name = "zastrugi_dba-$variant"
design = "design.json"

# Power variant: func (full-load workload) or shift (checkerboard shift)
[vars]
variant = "func"

[files]
synth = "build/synth/zastrugi_dba.v"
def = "build/flow/results/asap7/zastrugi_dba/base/6_final.def"
gds = "build/flow/results/asap7/zastrugi_dba/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/zastrugi_dba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zastrugi_dba_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zastrugi_dba_capture.sdc"]

# Stagger offsets. The port registers and chain ends of each stagger group are
# generated into zastrugi_dba.scan.toml. An offset takes a register out of the
# port-skew check in every mode, so the output registers are held to the mean
# arrival in func only by their port budgets.
[[timing.offset]]
name = ["u_clock_reset.u_scan_en_retime"]
reason = "takes scan_en on the falling edge of the group 3 test clock behind the longest stagger line, so that SE changes while every group clock is low"

# SRAMs
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Stagger delay lines at their typical delay, so simulation sees the group clocks apart in shift
[sim]
models = ["tb/models/HB4xp67_ASAP7_75t_R.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each synchronized into its own domain and used as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift", "capture"]
reason = "in scan_mode the pins bypass the synchronizers and the tester drives them on scan_clk"

# Configuration handshake between fab_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fab_req"]
reason = "request of the four-phase handshake, fab to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_ack"]
reason = "acknowledge of the four-phase handshake, core to fab"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.init_done_q", "u_intake.quiet_q"]
reason = "core_ready and quiet status, core to fab"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_*"]
reason = "address, write flag and data held in fab flops while the request is high, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.result_*"]
reason = "read data and error held in core flops until the request falls, and taken by the fab side on the synchronized acknowledge"

# Scan inserted in layout, compared in functional mode
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and scan_mode 0 forces SE low whatever the retiming flop holds"

# Inputs that carry nothing the design uses
[[allow]]
what = "unread_input"
names = ["rpt_data[11]", "rpt_data[12]", "rpt_data[13]", "rpt_data[14]", "rpt_data[15]"]
reason = "reserved bits 15:11 of the report word, which the intake ignores"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ like SEQ and BUSY like IDLE, so only htrans[1] is read"

# Lockup latch between the fabric segment and the core segment of chain 0
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latch where chain 0 passes from fab_clk to core_clk registers"
