include = "signoff/strip.limits.toml"
design = "designs/strip.json"

[files]
synth = "build/strip/synth/1_2_yosys.v"
odb = "build/strip/final/6_final.odb"
gds = "build/strip/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/strip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/strip_shift.sdc"]

[[macro]]
name = "tse_tile"
lef = "build/tile/views/tse_tile.lef"
gds = "build/tile/final/6_final.gds"
lib = { slow = "build/tile/views/tse_tile_slow.lib", typical = "build/tile/views/tse_tile_typical.lib", fast = "build/tile/views/tse_tile_fast.lib" }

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
