{
  "top": "cbt",
  "files": [
    "build/eco_source/rtl/cbt_sync.sv",
    "build/eco_source/rtl/cbt_reset_sync.sv",
    "build/eco_source/rtl/cbt_clock_gate.sv",
    "build/eco_source/rtl/cbt_sram_512x64.sv",
    "build/eco_source/rtl/cbt_bank.sv",
    "build/eco_source/rtl/cbt_echo_writer.sv",
    "build/eco_source/rtl/cbt_search_seq.sv",
    "build/eco_source/rtl/cbt_read_mux.sv",
    "build/eco_source/rtl/cbt_lane.sv",
    "build/eco_source/rtl/cbt_peak.sv",
    "build/eco_source/rtl/cbt_phase.sv",
    "build/eco_source/rtl/cbt_resolver.sv",
    "build/eco_source/rtl/cbt_regs.sv",
    "build/eco_source/rtl/cbt_reg_port.sv",
    "build/eco_source/rtl/cbt.sv"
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
    "files": ["build/eco_source/tb/cbt_tb.sv"],
    "inc": [],
    "data": ["build/eco_source/tests/cases"],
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
      "+test=status_poll +cases=build/eco_source/tests/cases"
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
