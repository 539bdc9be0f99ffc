{
  "top": "rast_tile",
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
    "rtl/rast_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "haro_rast_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_pipe.sv",
      "rtl/sram_256x128.sv",
      "rtl/splat_in.sv",
      "rtl/list_buf.sv",
      "rtl/bin_sched.sv",
      "rtl/rec_feed.sv",
      "rtl/channel_stage.sv",
      "rtl/res_collect.sv",
      "rtl/res_out.sv",
      "rtl/apb_regs.sv",
      "rtl/haro_rast.sv",
      "sim/fakeram_256x128.v",
      "tb/haro_rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rast_tile/setup.tcl",
    "sdc": [
      "constraints/rast_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
