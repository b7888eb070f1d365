{
  "top": "xpic_part",
  "files": [
    "rtl/xpic_part.sv",
    "rtl/rx_write.sv",
    "rtl/smoother.sv",
    "rtl/pilot_res.sv",
    "rtl/product_sum.sv",
    "rtl/interp.sv",
    "rtl/inv_engine.sv",
    "rtl/inv_queue.sv",
    "rtl/inv_mult.sv",
    "rtl/inv_hold.sv",
    "rtl/equalizer.sv",
    "rtl/mbist.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv"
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
      "port": "wsp_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "rtl/axi_csr.sv",
      "rtl/cordic_rotate.sv",
      "rtl/cordic_vector.sv",
      "rtl/ctrl_clock.sv",
      "rtl/input_port.sv",
      "rtl/output_merge.sv",
      "rtl/phase_loop.sv",
      "rtl/pilot_est.sv",
      "rtl/pilot_pattern.sv",
      "rtl/refresh_monitor.sv",
      "rtl/reset_sync.sv",
      "rtl/spine_reset.sv",
      "rtl/splitter.sv",
      "rtl/wsp_wrapper.sv",
      "rtl/xpic_top.sv",
      "tb/xpic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
      "+test=short_bands"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpic",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xpic_part/config.mk",
    "sdc": [
      "constraints/xpic_part.func.sdc"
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
