# Shift power: checkerboard through every chain at the 5 ns shift clock, over the window
# after the chains have filled, in which every scan flop toggles each cycle
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"
macro_mw.fakeram7_128x64 = 0.1
macro_mw.fakeram_256x128 = 0.1
