{
  "top": "tsort",
  "files": [
    "rtl/tsort_pkg.sv",
    "rtl/tsort_clock_gate.sv",
    "rtl/tsort_sync.sv",
    "rtl/tsort_isolation.sv",
    "rtl/tsort_reset_sync.sv",
    "rtl/tsort_sram.sv",
    "rtl/tile_*.sv",
    "rtl/tsort_tile.sv",
    "rtl/lane_*.sv",
    "rtl/tsort_lane.sv",
    "rtl/tsort_reset_ctrl.sv",
    "rtl/tsort_ahb_slave.sv",
    "rtl/tsort_regs.sv",
    "rtl/tsort_mbist.sv",
    "rtl/tsort.sv"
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
    "files": ["model/tsort_model_pkg.sv", "tb/tsort_tb.sv"],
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
      "+test=slot_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsort_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "tsort_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/tsort_func.sdc"]},
  "goal": {"figure": "bench_gtags_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
