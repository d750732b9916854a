kind = "block"
kit = "asap7"
cells = 162000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9372
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_32x46 = 0.9
macro_mw.fakeregfile_64x64 = 1.4
macro_mw.fakeregfile_128x64 = 1.4
macro_mw.fakeram7_128x64 = 1.1

[[goal]]
figure = "die_area_um2"
min = 30300
max = 31600
