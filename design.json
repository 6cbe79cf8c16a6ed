{
  "top": "mtf",
  "files": [
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/tile_sequencer.sv",
    "rtl/axis_in.sv",
    "rtl/tile_init.sv",
    "rtl/label_xbar.sv",
    "rtl/level_queue.sv",
    "rtl/pending_nodes.sv",
    "rtl/flood_ctrl.sv",
    "rtl/node_store.sv",
    "rtl/restore_walk.sv",
    "rtl/axis_out.sv",
    "rtl/ctl_regs.sv",
    "rtl/mbist.sv",
    "rtl/mtf.sv"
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
    "files": ["tb/mtf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=framing +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flood.py",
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
