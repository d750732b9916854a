include = "signoff/tile.limits.toml"
patience = 4
design = "designs/tile.json"

[files]
synth = "build/flow/tile/results/asap7/tile/base/1_2_yosys.v"
odb = "build/flow/tile/results/asap7/tile/vt/6_final.odb"
gds = "build/flow/tile/results/asap7/tile/vt/6_final.gds"

# Tile port budgets: a third of the period outside the tile, since the band registers every tile port next to the
# tile and the tile registers its own.
[[timing.port]]
name = ["*"]
input_pct = [0, 33.3]
output_pct = [0, 33.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's logic needs no test mode (its clock gates take scan_en and every flop has a synchronous reset); the port is kept so that all tiles and the spine share one test interface, as the interface specification lists it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
