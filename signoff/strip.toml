include = "signoff/strip.limits.toml"
patience = 4
design = "designs/strip.json"

[vars]
tile_views = "build/flow/tile/views"
tile_gds = "build/flow/tile/results/asap7/tile/base/6_final.gds"

[files]
synth = "build/flow/strip/results/asap7/strip/base/1_2_yosys.v"
odb = "build/flow/strip/results/asap7/strip/base/6_final.odb"
gds = "build/flow/strip/results/asap7/strip/base/6_final.gds"

# Ports that the specification gives no budget (resets, scan and test control): a third of the period outside.
[[timing.port]]
name = ["*"]
input_pct = [0, 33.3]
output_pct = [0, 33.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/strip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/strip_shift.sdc"]

[[macro]]
name = "tse_tile"
lef = "$tile_views/tse_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/tse_tile_slow.lib", typical = "$tile_views/tse_tile_typical.lib", fast = "$tile_views/tse_tile_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized into both clock domains in the spine"
