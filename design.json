{
  "top": "gimpo_rake",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/round_sat.sv",
    "rtl/step_control.sv",
    "rtl/sample_buffer.sv",
    "rtl/cell_timing.sv",
    "rtl/gold_code.sv",
    "rtl/fht16.sv",
    "rtl/finger.sv",
    "rtl/acc_file.sv",
    "rtl/pilot_unit.sv",
    "rtl/combiner.sv",
    "rtl/handover_seq.sv",
    "rtl/gimpo_rake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.234,
      "target_ns": 7.234
    },
    {
      "port": "ring_clk",
      "period_ns": 52.083,
      "target_ns": 52.083
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gimpo_rake_tb",
    "files": [
      "tb/gimpo_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=b2b_tpc",
      "+test=change_equal",
      "+test=change_small",
      "+test=change_under",
      "+test=change_over",
      "+test=resets",
      "+test=ring_b2b",
      "+test=finger_moves",
      "+test=delay_limits",
      "+test=pacing",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gimpo_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
