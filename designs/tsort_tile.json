{
  "top": "tsort_tile",
  "files": [
    "rtl/tsort_pkg.sv",
    "rtl/tsort_clock_gate.sv",
    "rtl/tile_*.sv",
    "rtl/tsort_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tsort_tb",
    "files": [
      "rtl/tsort_sync.sv",
      "rtl/tsort_isolation.sv",
      "rtl/tsort_reset_sync.sv",
      "rtl/tsort_sram.sv",
      "rtl/lane_*.sv",
      "rtl/tsort_lane.sv",
      "rtl/tsort_reset_ctrl.sv",
      "rtl/tsort_ahb_slave.sv",
      "rtl/tsort_regs.sv",
      "rtl/tsort_mbist.sv",
      "rtl/tsort.sv",
      "model/tsort_model_pkg.sv",
      "tb/tsort_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_group[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=mbist",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsort_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/tsort_tile.sdc"]},
  "goal": {"figure": "bench_gtags_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
