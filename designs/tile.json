{
  "top": "tse_tile",
  "files": ["rtl/tile/*.v", "rtl/common/*.v"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.9372, "target_ns": 0.9372}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tse_strip_tb",
    "files": ["rtl/spine/*.v", "tb/*.v"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tse_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/tile_func.sdc"]},
  "goal": {"figure": "bench_mframes_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
