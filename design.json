{
  "top": "gusty_ceq",
  "files": [
    "rtl/ceq_sync.sv",
    "rtl/ceq_reset_sync.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_sram_sp512x32.sv",
    "rtl/ceq_sram_tp512x32.sv",
    "rtl/ceq_mbist_collar.sv",
    "rtl/ceq_mbist.sv",
    "rtl/ceq_noise_queue.sv",
    "rtl/ceq_aligner.sv",
    "rtl/ceq_lane.sv",
    "rtl/ceq_sine_table.sv",
    "rtl/ceq_engine.sv",
    "rtl/ceq_ring_node.sv",
    "rtl/ceq_config_cdc.sv",
    "rtl/gusty_ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gusty_ceq_tb",
    "files": ["tb/ceq_ref_pkg.sv", "tb/gusty_ceq_tb.sv"],
    "inc": [],
    "data": ["tests/cases/converge_expected.hex"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=delay",
      "+test=framing,clear_twice +seed=3",
      "+test=noise",
      "+test=reset_core,bist_entry +seed=5",
      "+test=reset_ring",
      "+test=reset_both +seed=7",
      "+test=integration",
      "+test=ring,bist",
      "+test=loop_gain,loop_settle",
      "+test=hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ceq_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
