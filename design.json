{
  "top": "crx",
  "files": [
    "rtl/crx_sync.sv",
    "rtl/crx_reset_sync.sv",
    "rtl/crx_reset_cross.sv",
    "rtl/crx_clock_gate.sv",
    "rtl/crx_sram_256x48.sv",
    "rtl/crx_sram_256x64.sv",
    "rtl/crx_sample_in.sv",
    "rtl/crx_interp.sv",
    "rtl/crx_interp_bank.sv",
    "rtl/crx_timing.sv",
    "rtl/crx_carrier.sv",
    "rtl/crx_marker.sv",
    "rtl/crx_symbols.sv",
    "rtl/crx_snapshot.sv",
    "rtl/crx_trace.sv",
    "rtl/crx_tag_fifo.sv",
    "rtl/crx_apb.sv",
    "rtl/crx_regs.sv",
    "rtl/crx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "crx_tb",
    "files": ["tb/crx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 90,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=drift",
      "+test=ranging,count_carry",
      "+test=trace",
      "+test=loop_limits,windup",
      "+test=marker,polarity",
      "+test=snapshot",
      "+test=reset_clk",
      "+test=latency",
      "+test=rst_n_apb",
      "+test=presetn_apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crx_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/crx_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
