{
  "top": "ink_compositor",
  "files": [
    "rtl/ink_pkg.sv",
    "rtl/clock_test_mux.sv",
    "rtl/clock_glitchfree_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/axi_pipe_stage.sv",
    "rtl/sram_tile_map.sv",
    "rtl/sram_dirty.sv",
    "rtl/sram_bank.sv",
    "rtl/line_buffer.sv",
    "rtl/seg_ingress.sv",
    "rtl/seg_queue.sv",
    "rtl/beam_tracker.sv",
    "rtl/capsule_setup.sv",
    "rtl/span_walker.sv",
    "rtl/raster_lane.sv",
    "rtl/raster_array.sv",
    "rtl/tile_manager.sv",
    "rtl/coverage_rmw.sv",
    "rtl/line_fetcher.sv",
    "rtl/ahb_regs.sv",
    "rtl/line_counter.sv",
    "rtl/pixel_merge.sv",
    "rtl/ink_compositor.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "hclk",     "period_ns": 4.0,    "target_ns": 4.0},
    {"port": "pix_hi",   "period_ns": 2.8344, "target_ns": 2.8344},
    {"port": "pix_lo",   "period_ns": 5.6689, "target_ns": 5.6689},
    {"port": "scan_clk", "period_ns": 10.0,   "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn",      "active": "low", "sync": true},
    {"port": "pix_rst_n",    "active": "low", "sync": false},
    {"port": "axiw_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ink_compositor_tb",
    "files": ["tb/ink_compositor_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=func60",
      "+test=queue",
      "+test=rmw",
      "+test=exhaust",
      "+test=retire",
      "+test=regs",
      "+test=palette",
      "+test=resets",
      "+test=reset_all",
      "+test=passthrough",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ink_model/__init__.py",
  "macros": ["fakeram7_2048x39", "fakeram7_128x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": ["constraints/func120.sdc", "constraints/func60.sdc", "constraints/shift.sdc"]
  },
  "goal": {"figure": "bench_insert_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
