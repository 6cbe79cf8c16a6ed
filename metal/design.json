{
  "top": "mtf",
  "files": [
    "build/metal/rtl/sram_1p.sv",
    "build/metal/rtl/sram_2p.sv",
    "build/metal/rtl/clock_gate.sv",
    "build/metal/rtl/clock_mux.sv",
    "build/metal/rtl/reset_sync.sv",
    "build/metal/rtl/clock_reset.sv",
    "build/metal/rtl/tile_sequencer.sv",
    "build/metal/rtl/axis_in.sv",
    "build/metal/rtl/tile_init.sv",
    "build/metal/rtl/label_xbar.sv",
    "build/metal/rtl/level_queue.sv",
    "build/metal/rtl/pending_nodes.sv",
    "build/metal/rtl/flood_ctrl.sv",
    "build/metal/rtl/node_store.sv",
    "build/metal/rtl/restore_walk.sv",
    "build/metal/rtl/axis_out.sv",
    "build/metal/rtl/ctl_regs.sv",
    "build/metal/rtl/mbist.sv",
    "build/metal/rtl/mtf.sv"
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
    "files": ["build/metal/tb/mtf_tb.sv"],
    "inc": [],
    "data": ["build/metal/tests/cases"],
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
  "model": "build/metal/model/flood.py",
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
