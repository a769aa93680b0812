# Shift power: checkerboard on every chain at the 5 ns shift clock
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram7_128x64 = 0.1
macro_mw.fakeram_256x128 = 0.1
