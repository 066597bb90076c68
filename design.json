{
  "top": "dsc_top",
  "files": [
    "rtl/common/dsc_sram_512x32.v",
    "rtl/common/dsc_clock_gate.v",
    "rtl/common/dsc_clock_mux.v",
    "rtl/common/dsc_sync.v",
    "rtl/common/dsc_reset_sync.v",
    "rtl/common/dsc_reset_status_sync.v",
    "rtl/lane/dsc_lane_input.v",
    "rtl/lane/dsc_event_fifo.v",
    "rtl/lane/dsc_window.v",
    "rtl/lane/dsc_accidental.v",
    "rtl/lane/dsc_counter.v",
    "rtl/lane/dsc_drain.v",
    "rtl/lane/dsc_lane.v",
    "rtl/top/dsc_ahb_slave.v",
    "rtl/top/dsc_core_access.v",
    "rtl/top/dsc_config.v",
    "rtl/top/dsc_sequencer.v",
    "rtl/top/dsc_pixel_path.v",
    "rtl/top/dsc_pixel_output.v",
    "rtl/top/dsc_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dsc_tb",
    "files": ["tb/dsc_model.sv", "tb/dsc_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=counter_hits",
      "+test=bank_swap",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=scatter",
      "+test=accidental",
      "+test=tables",
      "+test=stale_frame",
      "+test=min_frame",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dsc_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "dsc_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/dsc_top.func.sdc"]},
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
