{
  "top": "tse_strip",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9372,
      "target_ns": 0.9372
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tse_strip_tb",
    "files": [
      "tb/*.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=early",
      "+test=short",
      "+test=replay",
      "+test=ahb",
      "+test=backpressure",
      "+test=ahb_reset",
      "+test=core_reset",
      "+test=core_reset_edge",
      "+test=noise",
      "+test=timed_access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tse_model.py",
  "macros": [
    "tse_tile",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/strip/config.mk",
    "sdc": [
      "constraints/strip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mframes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}