{
  "top": "upwind_xct",
  "files": [
    "rtl/xct_pkg.sv",
    "rtl/xct_reset_sync.sv",
    "rtl/xct_sync.sv",
    "rtl/xct_clock_gate.sv",
    "rtl/xct_sram_256x128.sv",
    "rtl/xct_sram_256x64.sv",
    "rtl/xct_sram_64x256.sv",
    "rtl/xct_apb_regs.sv",
    "rtl/xct_ct_input.sv",
    "rtl/xct_window.sv",
    "rtl/xct_xbar.sv",
    "rtl/xct_sched.sv",
    "rtl/xct_gather.sv",
    "rtl/xct_map.sv",
    "rtl/xct_mv_scale.sv",
    "rtl/xct_mode_eval.sv",
    "rtl/xct_pack.sv",
    "rtl/xct_lane.sv",
    "rtl/xct_nbr_lines.sv",
    "rtl/xct_stage.sv",
    "rtl/xct_mb_output.sv",
    "rtl/upwind_xct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upwind_xct_tb",
    "files": [
      "tb/xct_tb_pkg.sv",
      "tb/xct_ct_source.sv",
      "tb/xct_mb_sink.sv",
      "tb/xct_apb_master.sv",
      "tb/xct_scoreboard.sv",
      "tb/xct_port_checks.sv",
      "tb/upwind_xct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unused_lists,beyond_last_ctu,one_column,edge",
      "+test=bottom,backpressure +seed=1",
      "+test=geometry,tables +seed=1",
      "+test=registers,snapshot_core_reset,apb_reset_commit,commit_resets,resets +seed=1",
      "+test=tables,resets,backpressure +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/xct_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/upwind_xct.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
