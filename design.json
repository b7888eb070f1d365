{
  "top": "xpic_top",
  "files": [
    "rtl/axi_csr.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/ctrl_clock.sv",
    "rtl/equalizer.sv",
    "rtl/input_port.sv",
    "rtl/interp.sv",
    "rtl/inv_engine.sv",
    "rtl/inv_hold.sv",
    "rtl/inv_mult.sv",
    "rtl/inv_queue.sv",
    "rtl/mbist.sv",
    "rtl/output_merge.sv",
    "rtl/phase_loop.sv",
    "rtl/pilot_est.sv",
    "rtl/pilot_pattern.sv",
    "rtl/pilot_res.sv",
    "rtl/product_sum.sv",
    "rtl/refresh_monitor.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_write.sv",
    "rtl/smoother.sv",
    "rtl/spine_reset.sv",
    "rtl/splitter.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x64.sv",
    "rtl/wsp_wrapper.sv",
    "rtl/xpic_part.sv",
    "rtl/xpic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "wsp_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "tb/xpic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase_step",
      "+test=freq_offset",
      "+test=noise_only",
      "+test=irregular",
      "+test=backpressure",
      "+test=resets",
      "+test=axi",
      "+test=bist",
      "+test=pilot_pattern",
      "+test=short_bands",
      "+test=period_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpic",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "xpic_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xpic_top/config.mk",
    "sdc": [
      "constraints/xpic_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
