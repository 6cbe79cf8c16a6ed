{
  "top": "mtf",
  "files": [
    "build/power-src/rtl/sram_1p.sv",
    "build/power-src/rtl/sram_2p.sv",
    "build/power-src/rtl/clock_gate.sv",
    "build/power-src/rtl/clock_mux.sv",
    "build/power-src/rtl/reset_sync.sv",
    "build/power-src/rtl/clock_reset.sv",
    "build/power-src/rtl/tile_sequencer.sv",
    "build/power-src/rtl/axis_in.sv",
    "build/power-src/rtl/tile_init.sv",
    "build/power-src/rtl/label_xbar.sv",
    "build/power-src/rtl/level_queue.sv",
    "build/power-src/rtl/pending_nodes.sv",
    "build/power-src/rtl/flood_ctrl.sv",
    "build/power-src/rtl/node_store.sv",
    "build/power-src/rtl/restore_walk.sv",
    "build/power-src/rtl/axis_out.sv",
    "build/power-src/rtl/ctl_regs.sv",
    "build/power-src/rtl/mbist.sv",
    "build/power-src/rtl/mtf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mtf_tb",
    "files": ["build/power-src/tb/mtf_tb.sv"],
    "inc": [],
    "data": ["build/power-src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half_rate",
      "+test=idle",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=backpressure +seed=1",
      "+test=bist",
      "+test=directed",
      "+test=noisy",
      "+test=threshold +seed=1",
      "+test=framing +seed=1",
      "+test=box_limit +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/power-src/model/flood.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
