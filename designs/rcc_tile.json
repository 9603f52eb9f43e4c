{
  "top": "rcc_tile",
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
    "rtl/rcc_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "rcc_tile_tb",
    "files": [
      "tb/rcc_ref_pkg.sv",
      "tb/rcc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/goback_overtaken_by_nak.trace",
      "tests/cases/goback_rules.trace",
      "tests/cases/link_copy_after_nak.trace",
      "tests/cases/lost_rnr_nak.trace",
      "tests/cases/read_executed_twice.trace",
      "tests/cases/retries_and_syndromes.trace",
      "tests/cases/rnr_nak_duplicated.trace",
      "tests/cases/rtx_pend_kept.trace",
      "tests/cases/una_past_rtx_psn.trace",
      "tests/cases/wide_window_nak.trace"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=connections_unrelated_qpn",
      "+test=bidirectional",
      "+test=checks",
      "+test=timeout_wrap",
      "+test=reset_mid_traffic",
      "+test=first_cycle_after_reset",
      "+test=evt_backpressure",
      "+test=ready_toggle",
      "+test=read_during_burst",
      "+test=back_to_back_reads",
      "+test=map_read_behind_wait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rcc_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcc_tile/config.mk",
    "sdc": [
      "flow/rcc_tile.func.sdc"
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
