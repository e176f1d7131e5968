{
  "top": "qrd_staging",
  "files": [
    "rtl/common/qrd_ring_stop.v",
    "rtl/common/qrd_rst_sync.v",
    "rtl/common/qrd_sync2.v",
    "rtl/staging/qrd_bank_crossbar.v",
    "rtl/staging/qrd_bank_ram.v",
    "rtl/staging/qrd_collector.v",
    "rtl/staging/qrd_region_rotation.v",
    "rtl/staging/qrd_staging.v",
    "rtl/staging/qrd_staging_regs.v",
    "rtl/staging/qrd_staging_writer.v",
    "rtl/staging/qrd_write_buffer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "qrd_tb",
    "files": [
      "rtl/lane/qrd_array.v",
      "rtl/lane/qrd_array_correct.v",
      "rtl/lane/qrd_array_round.v",
      "rtl/lane/qrd_factor_ram.v",
      "rtl/lane/qrd_lane.v",
      "rtl/lane/qrd_lane_loop.v",
      "rtl/lane/qrd_lane_regs.v",
      "rtl/lane/qrd_lane_schedule.v",
      "rtl/lane/qrd_result_presenter.v",
      "rtl/lane/qrd_rotgen.v",
      "rtl/lane/qrd_rotgen_booth.v",
      "rtl/lane/qrd_rotgen_csa.v",
      "rtl/lane/qrd_row_buffer.v",
      "rtl/lane/qrd_seed_ram.v",
      "rtl/top/qrd_schedule.v",
      "rtl/top/qrd_top.v",
      "rtl/top/qrd_top_regs.v",
      "rtl/models/fakeram7_256x32.v",
      "rtl/models/fakeram_256x64.v",
      "rtl/models/fakeregfile_128x64.v",
      "tb/qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=bursts",
      "+test=numeric",
      "+test=lanes",
      "+test=banks",
      "+test=ring"
    ],
    "instance": "dut.u_staging"
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/qrd_staging_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast bit-accurate reciprocal square root",
      "Newton-Raphson divider with parallel power units"
    ]
  }
}
