{
  "top": "lira_acc",
  "files": [
    "rtl/common/lira_pkg.sv",
    "rtl/common/lira_clock_gate.sv",
    "rtl/common/lira_march.sv",
    "rtl/common/lira_reset_sync.sv",
    "rtl/common/lira_sram_1p_256x64.sv",
    "rtl/common/lira_sram_1p_64x64.sv",
    "rtl/common/lira_sram_2p_256x32.sv",
    "rtl/common/lira_sync2.sv",
    "rtl/part/lira_accum.sv",
    "rtl/part/lira_coef_store.sv",
    "rtl/part/lira_drain_port.sv",
    "rtl/part/lira_filter.sv",
    "rtl/part/lira_part_in.sv",
    "rtl/part/lira_part_mbist.sv",
    "rtl/part/lira_part.sv",
    "rtl/top/lira_adc_in.sv",
    "rtl/top/lira_delay_buffer.sv",
    "rtl/top/lira_drain_ctrl.sv",
    "rtl/top/lira_fit.sv",
    "rtl/top/lira_lockmass.sv",
    "rtl/top/lira_estimate.sv",
    "rtl/top/lira_evt_pipe.sv",
    "rtl/top/lira_mbist.sv",
    "rtl/top/lira_phase_acc.sv",
    "rtl/top/lira_reg_bridge.sv",
    "rtl/top/lira_resample_front.sv",
    "rtl/top/lira_settings.sv",
    "rtl/top/lira_sum_out.sv",
    "rtl/top/lira_test_ctrl.sv",
    "rtl/top/lira_acc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "reg_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lira_acc_tb",
    "files": [
      "tb/lira_acc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=offset_sweep",
      "+test=push_gaps",
      "+test=closing",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=peaks",
      "+test=clamps",
      "+test=ready_random",
      "+test=coefficients",
      "+test=mbist",
      "+test=mbist_faults_saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lira_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "lira_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lira_acc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
