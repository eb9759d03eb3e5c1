kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.064
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 1.0, fakeram_256x128 = 2.0, fakeram7_64x28 = 1.0, fakeram7_64x256 = 2.0 }

[[goal]]
figure = "die_area_um2"
max = 20060
