{
  "top": "dslash_tile",
  "files": [
    "build/dslash_tile_eco1/src/rtl/dslash_pkg.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_clock_gate.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_sram_256x256.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_sram_256x128.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_sched.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_input.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_gather.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_project.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_link.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_lane.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_array.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_normalize.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_cfg.sv",
    "build/dslash_tile_eco1/src/rtl/dslash_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dslash_tile_tb",
    "files": [
      "build/dslash_tile_eco1/src/tb/dslash_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dslash_tile_eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=5 +case=workload",
      "+test=fullscale",
      "+test=boundary",
      "+test=roundup",
      "+test=saturation",
      "+test=reset",
      "+test=cfgreset",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/dslash_tile_eco1/src/model/dslash.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_site",
    "claimed": 285.3
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "QPACE: QCD Parallel Computing on the Cell",
      "The apeNEXT project: status report"
    ]
  }
}