{
  "top": "rcc_top",
  "files": [
    "rtl/rcc_pkg.sv",
    "rtl/rcc_ctx_ram.sv",
    "rtl/rcc_clock_gate.sv",
    "rtl/rcc_rsp_check.sv",
    "rtl/rcc_req_check.sv",
    "rtl/rcc_hdr_extract.sv",
    "rtl/rcc_qp_map.sv",
    "rtl/rcc_slot_sched.sv",
    "rtl/rcc_ctx_pipe.sv",
    "rtl/rcc_timeout_scan.sv",
    "rtl/rcc_event.sv",
    "rtl/rcc_tile_cfg.sv",
    "rtl/rcc_tile.sv",
    "rtl/rcc_sync.sv",
    "rtl/rcc_spine_stage.sv",
    "rtl/rcc_top_ctrl.sv",
    "rtl/rcc_cfg_decode.sv",
    "rtl/rcc_evt_merge.sv",
    "rtl/rcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rcc_top_tb",
    "files": [
      "tb/rcc_ref_pkg.sv",
      "tb/rcc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid_traffic",
      "+test=first_cycle_after_reset",
      "+test=soft_reset",
      "+test=soft_reset_read",
      "+test=phy_reads",
      "+test=ready_toggle",
      "+test=single_word_gaps",
      "+test=bad_packets",
      "+test=tile_checks",
      "+test=wide_windows",
      "+test=reset_port_cycle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "hdr_rx_phy",
    "rcc_tile",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcc_top/config.mk",
    "sdc": [
      "flow/rcc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
