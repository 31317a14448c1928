{
  "top": "lbist_top",
  "files": [
    "rtl/pkg/lbist_pkg.sv",
    "rtl/common/lbist_clock_gate.sv",
    "rtl/common/lbist_sync.sv",
    "rtl/common/lbist_reset_sync.sv",
    "rtl/common/lbist_clock_mux.sv",
    "rtl/tile/lbist_tile_prpg.sv",
    "rtl/tile/lbist_tile_cpdrv.sv",
    "rtl/tile/lbist_tile_map.sv",
    "rtl/tile/lbist_tile_compactor.sv",
    "rtl/tile/lbist_tile_misr.sv",
    "rtl/tile/lbist_tile_seq.sv",
    "rtl/tile/lbist_tile.sv",
    "rtl/top/lbist_reg_crossing.sv",
    "rtl/top/lbist_status_crossing.sv",
    "rtl/top/lbist_sram_256x128.sv",
    "rtl/top/lbist_sram_256x64.sv",
    "rtl/top/lbist_mbist.sv",
    "rtl/top/lbist_bcast.sv",
    "rtl/top/lbist_sched.sv",
    "rtl/top/lbist_tap.sv",
    "rtl/top/lbist_ahb.sv",
    "rtl/top/lbist_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lbist_top_tb",
    "files": [
      "rtl/models/lbist_sram_fault_pkg.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeram_256x64.sv",
      "tb/lbist_top_bench_pkg.sv",
      "tb/lbist_top_ahb.sv",
      "tb/lbist_top_tap.sv",
      "tb/lbist_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=march_tap",
      "+test=groups85",
      "+test=short_group",
      "+test=one_group",
      "+test=unknown",
      "+test=same_phase",
      "+test=poll",
      "+test=collide",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lbist_model.py",
  "macros": [
    {
      "name": "fakeram_256x128"
    },
    {
      "name": "fakeram_256x64"
    },
    {
      "name": "lbist_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/lbist_top_lbist.sdc"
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
