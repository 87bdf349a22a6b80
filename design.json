{
  "top": "creede_dsc",
  "files": [
    "rtl/cdsc_sync.sv",
    "rtl/cdsc_clock_gate.sv",
    "rtl/cdsc_sram_256x64.sv",
    "rtl/cdsc_sram_256x128.sv",
    "rtl/cdsc_ingress.sv",
    "rtl/cdsc_chunker.sv",
    "rtl/cdsc_fingerprint.sv",
    "rtl/cdsc_delay_line.sv",
    "rtl/cdsc_index.sv",
    "rtl/cdsc_segment_store.sv",
    "rtl/cdsc_history.sv",
    "rtl/cdsc_park_queue.sv",
    "rtl/cdsc_lookup.sv",
    "rtl/cdsc_axi_master.sv",
    "rtl/cdsc_egress.sv",
    "rtl/cdsc_regs.sv",
    "rtl/creede_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "rclk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "creede_dsc_tb",
    "files": ["tb/creede_dsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=reset_resend",
      "+test=axi_reset",
      "+test=two_peers+idle_peer",
      "+test=cutoff",
      "+test=config",
      "+test=ready",
      "+test=parks",
      "+test=registers",
      "+test=vectors+ff_zeros",
      "+test=refill_order+retire_peers",
      "+test=min_chunks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cdsc_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/creede_dsc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
