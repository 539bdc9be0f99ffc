{
  "top": "haro_rast",
  "files": [
    "rtl/rast_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_alpha.sv",
    "rtl/tile_broadcast.sv",
    "rtl/tile_composite.sv",
    "rtl/tile_delay.sv",
    "rtl/tile_depth.sv",
    "rtl/tile_gauss.sv",
    "rtl/tile_intersect.sv",
    "rtl/tile_plane.sv",
    "rtl/tile_radius.sv",
    "rtl/tile_recip.sv",
    "rtl/tile_result.sv",
    "rtl/tile_transmit.sv",
    "rtl/rast_tile.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipe.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/splat_in.sv",
    "rtl/compact/list_buf.sv",
    "rtl/bin_sched.sv",
    "rtl/rec_feed.sv",
    "rtl/channel_stage.sv",
    "rtl/res_collect.sv",
    "rtl/res_out.sv",
    "rtl/apb_regs.sv",
    "rtl/haro_rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "haro_rast_tb",
    "files": [
      "tb/haro_rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=random +period_ns=0.833",
      "+test=random +seed=2 +period_ns=0.833",
      "+test=early +period_ns=0.833",
      "+test=lengths +period_ns=0.833",
      "+test=short +period_ns=0.833",
      "+test=core_reset +period_ns=0.833",
      "+test=apb_reset +period_ns=0.833",
      "+test=both_reset +period_ns=0.833",
      "+test=apb +period_ns=0.833",
      "+test=enable +period_ns=0.833",
      "+test=enable_reset +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/haro_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "rast_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/haro_rast_c/setup.tcl",
    "sdc": [
      "constraints/haro_rast_c/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
