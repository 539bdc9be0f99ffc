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
    "top": "rast_tile_tb",
    "files": [
      "tb/rast_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=traffic +seed=1 +period_ns=0.833",
      "+test=traffic +seed=2 +period_ns=0.833",
      "+test=reset +seed=3 +period_ns=0.833"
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
