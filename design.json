{
  "top": "cbt",
  "files": [
    "rtl/cbt_sync.sv",
    "rtl/cbt_reset_sync.sv",
    "rtl/cbt_clock_gate.sv",
    "rtl/cbt_sram_512x64.sv",
    "rtl/cbt_bank.sv",
    "rtl/cbt_echo_writer.sv",
    "rtl/cbt_search_seq.sv",
    "rtl/cbt_read_mux.sv",
    "rtl/cbt_lane.sv",
    "rtl/cbt_peak.sv",
    "rtl/cbt_phase.sv",
    "rtl/cbt_resolver.sv",
    "rtl/cbt_regs.sv",
    "rtl/cbt_reg_port.sv",
    "rtl/cbt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.7, "target_ns": 8.7},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cbt_tb",
    "files": ["tb/cbt_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "build/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=core_reset",
      "+test=port_reset",
      "+test=registers",
      "+test=limits",
      "+test=tracking",
      "+test=broadband",
      "+test=collisions",
      "+test=result_centre",
      "+test=status_poll +cases=build/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cbt_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/cbt.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
