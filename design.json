{
  "top": "pdw",
  "files": [
    "rtl/pdw_synchronizer.sv",
    "rtl/pdw_clock_gate.sv",
    "rtl/pdw_controller_gate.sv",
    "rtl/pdw_clock_mux.sv",
    "rtl/pdw_sram_1p.sv",
    "rtl/pdw_sram_2p.sv",
    "rtl/pdw_reset_synchronizer.sv",
    "rtl/pdw_clock_controller.sv",
    "rtl/pdw_clock_reset.sv",
    "rtl/pdw_queue.sv",
    "rtl/pdw_watermark_sync.sv",
    "rtl/pdw_bus_target.sv",
    "rtl/pdw_ahb_slave.sv",
    "rtl/pdw_acquisition.sv",
    "rtl/pdw_divider.sv",
    "rtl/pdw_edge_interpolator.sv",
    "rtl/pdw_envelope.sv",
    "rtl/pdw_frequency_unit.sv",
    "rtl/pdw_frontend.sv",
    "rtl/pdw_frontend_registers.sv",
    "rtl/pdw_history.sv",
    "rtl/pdw_lane_sum4.sv",
    "rtl/pdw_matcher.sv",
    "rtl/pdw_matcher_registers.sv",
    "rtl/pdw_pulse_fifo.sv",
    "rtl/pdw_stagger_port.sv",
    "rtl/pdw_stream_fifo.sv",
    "rtl/pdw_stream_output.sv",
    "rtl/pdw_track.sv",
    "rtl/pdw_track_select.sv",
    "rtl/pdw_trigger.sv",
    "rtl/pdw_window_sum.sv",
    "rtl/pdw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_env",
      "period_ns": 7.273,
      "target_ns": 7.273
    },
    {
      "port": "clk_pri",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_env_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pri_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdw_tb",
    "files": [
      "tb/pdw_model.sv",
      "tb/pdw_stimulus.sv",
      "tb/pdw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=frontend",
      "+test=missing",
      "+test=acquire",
      "+test=anomaly",
      "+test=stream",
      "+test=ahb",
      "+test=resets",
      "+test=meetings",
      "+test=time_wrap",
      "+test=width_limit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pdw_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
