include = "signoff/strip.limits.toml"
patience = 24
design = "designs/strip.json"

[vars]
tile_views = "build/flow/tile/views"
tile_gds = "build/flow/tile/results/asap7/tile/vt/6_final.gds"
# The strip's final database; -D strip_results=... judges another ECO round
strip_results = "build/flow/strip/results/asap7/strip/lrvt"

[files]
synth = "build/flow/strip/results/asap7/strip/base/1_2_yosys.v"
odb = "$strip_results/6_final.odb"
gds = "$strip_results/6_final.gds"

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
to = ["u_spine.u_core_reset_core.stage1", "u_spine.u_core_reset_core.stage2",
      "u_spine.u_core_reset_log.stage1", "u_spine.u_core_reset_log.stage2",
      "u_spine.u_core_reset_ahb_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset into its synchronizers: two in clk_core with asynchronous assertion, one in clk_ahb that asserts and releases on the clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the core reset goes around its synchronizers, straight from the pin, so that the tester drives it like any other input of the test clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_crossing.acknowledge", "u_spine.u_crossing.request_toggle"]
reason = "the register request's toggle into clk_core and its acknowledge back into clk_ahb, each through a two-flop synchroniser (tse_sync_2ff)"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_crossing.request_write_held", "u_spine.u_crossing.request_address_held", "u_spine.u_crossing.request_wdata_held"]
reason = "request fields held in clk_ahb from the request toggle until the acknowledge returns, taken in clk_core once the synchronised toggle differs from the one last seen"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_crossing.core_rdata_held", "u_spine.u_crossing.core_error_held"]
reason = "result held in clk_core from the acknowledge toggle until the next request, taken in clk_ahb once the synchronised acknowledge has turned"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE; the slave takes every sequential and non-sequential transfer alike and ignores BUSY like IDLE, so it reads HTRANS[1] alone"
