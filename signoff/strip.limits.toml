kind = "block"
kit = "asap7"
cells = 60000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9372
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ahb"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["log_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_mframes_per_s"
min = 4.4

[[goal]]
figure = "die_area_um2"
min = 294500
max = 306500
