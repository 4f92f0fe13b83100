{
  "top": "tsort",
  "files": [
    "build/tsort_eco2/src/rtl/tsort_pkg.sv",
    "build/tsort_eco2/src/rtl/tsort_clock_gate.sv",
    "build/tsort_eco2/src/rtl/tsort_sync.sv",
    "build/tsort_eco2/src/rtl/tsort_isolation.sv",
    "build/tsort_eco2/src/rtl/tsort_reset_sync.sv",
    "build/tsort_eco2/src/rtl/tsort_sram.sv",
    "build/tsort_eco2/src/rtl/tile_*.sv",
    "build/tsort_eco2/src/rtl/tsort_tile.sv",
    "build/tsort_eco2/src/rtl/lane_*.sv",
    "build/tsort_eco2/src/rtl/tsort_lane.sv",
    "build/tsort_eco2/src/rtl/tsort_reset_ctrl.sv",
    "build/tsort_eco2/src/rtl/tsort_ahb_slave.sv",
    "build/tsort_eco2/src/rtl/tsort_regs.sv",
    "build/tsort_eco2/src/rtl/tsort_mbist.sv",
    "build/tsort_eco2/src/rtl/tsort.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsort_tb",
    "files": ["build/tsort_eco2/src/model/tsort_model_pkg.sv", "build/tsort_eco2/src/tb/tsort_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=mbist",
      "+test=resets",
      "+test=slot_stall",
      "+test=slot_stall_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/tsort_eco2/src/model/tsort_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "tsort_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/tsort_func.sdc"]},
  "goal": {"figure": "bench_gtags_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
