{
  "top": "bcr_quad",
  "files": [
    "rtl/bcr_pkg.sv",
    "rtl/bcr_sync.sv",
    "rtl/bcr_reset_sync.sv",
    "rtl/bcr_clock_gate.sv",
    "rtl/bcr_log_sram.sv",
    "rtl/bcr_reg_node.sv",
    "rtl/bcr_preamble.sv",
    "rtl/bcr_phase_det.sv",
    "rtl/bcr_loop.sv",
    "rtl/bcr_stats.sv",
    "rtl/bcr_lane.sv",
    "rtl/bcr_log.sv",
    "rtl/bcr_quad_regs.sv",
    "rtl/bcr_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "skathi_bcr_tb",
    "files": [
      "rtl/bcr_window.sv",
      "rtl/bcr_skew.sv",
      "rtl/bcr_readout.sv",
      "rtl/bcr_ring_serial.sv",
      "rtl/bcr_ring_core.sv",
      "rtl/bcr_ring.sv",
      "rtl/bcr_top_regs.sv",
      "rtl/skathi_bcr.sv",
      "tb/bcr_model*.sv",
      "tb/skathi_bcr_tb.sv"
    ],
    "inc": [],
    "data": null,
    "instance": "dut.u_quad_nw",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=relock",
      "+test=frequency",
      "+test=resets",
      "+test=snapshots",
      "+test=loop_hold",
      "+test=loop_edge",
      "+test=loop_beyond",
      "+test=long_readout"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bcr_quad/config.mk",
    "sdc": [
      "constraints/bcr_quad.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
