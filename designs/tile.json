{
  "top": "tse_tile",
  "files": [
    "rtl/tse_capture.v",
    "rtl/tse_check_map.v",
    "rtl/tse_clock_gate.v",
    "rtl/tse_cn_state.v",
    "rtl/tse_cnu.v",
    "rtl/tse_cnu_array.v",
    "rtl/tse_crc32.v",
    "rtl/tse_decoder.v",
    "rtl/tse_history.v",
    "rtl/tse_icdf_rom.v",
    "rtl/tse_layer_ctrl.v",
    "rtl/tse_load_assembler.v",
    "rtl/tse_noise.v",
    "rtl/tse_noise_lane.v",
    "rtl/tse_post_store.v",
    "rtl/tse_rf_128x64.v",
    "rtl/tse_rf_32x46.v",
    "rtl/tse_rf_64x64.v",
    "rtl/tse_shifter.v",
    "rtl/tse_skid_buffer.v",
    "rtl/tse_sram_256x64.v",
    "rtl/tse_table.v",
    "rtl/tse_tile.v",
    "rtl/tse_tile_if.v",
    "rtl/tse_v2c_fifo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9372,
      "target_ns": 0.9372
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tse_strip_tb",
    "files": [
      "rtl/tse_ahb_slave.v",
      "rtl/tse_band.v",
      "rtl/tse_dispatch.v",
      "rtl/tse_log_merger.v",
      "rtl/tse_reg_bus.v",
      "rtl/tse_reg_crossing.v",
      "rtl/tse_reset_sync.v",
      "rtl/tse_round_robin.v",
      "rtl/tse_spine.v",
      "rtl/tse_spine_regs.v",
      "rtl/tse_strip.v",
      "rtl/tse_sync_2ff.v",
      "tb/*.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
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
      "+test=noise",
      "+test=timed_access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile_func.sdc"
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