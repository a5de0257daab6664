{
  "top": "ewt_tile",
  "files": [
    "rtl/align_net.sv",
    "rtl/clock_gate.sv",
    "rtl/deriv_lane.sv",
    "rtl/derivative_type.sv",
    "rtl/drain_sequencer.sv",
    "rtl/ewt_tile.sv",
    "rtl/fp_add32.sv",
    "rtl/fp_mul16.sv",
    "rtl/fp_mul16x32.sv",
    "rtl/fp_round16.sv",
    "rtl/fp_widen16.sv",
    "rtl/group_schedule.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_ctrl.sv",
    "rtl/tile_regs.sv",
    "rtl/upd_normal.sv",
    "rtl/upd_shear.sv",
    "rtl/upd_velocity.sv",
    "rtl/update_unit.sv",
    "rtl/window_bank.sv",
    "rtl/write_row.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ewt_tile_tb",
    "files": [
      "tb/ewt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=freeze",
      "+test=handshake",
      "+test=reset",
      "+test=gaps",
      "+test=config",
      "+test=arith",
      "+test=dependent",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ewt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ewt_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
