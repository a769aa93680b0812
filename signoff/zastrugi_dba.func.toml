# Functional power: full-load window of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x128 = 3.0
