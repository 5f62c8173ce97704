{
  "top": "lira_acc",
  "files": [
    "build/eco/src/rtl/common/lira_pkg.sv",
    "build/eco/src/rtl/common/lira_clock_gate.sv",
    "build/eco/src/rtl/common/lira_march.sv",
    "build/eco/src/rtl/common/lira_reset_sync.sv",
    "build/eco/src/rtl/common/lira_sram_1p_256x64.sv",
    "build/eco/src/rtl/common/lira_sram_1p_64x64.sv",
    "build/eco/src/rtl/common/lira_sram_2p_256x32.sv",
    "build/eco/src/rtl/common/lira_sync2.sv",
    "build/eco/src/rtl/part/lira_accum.sv",
    "build/eco/src/rtl/part/lira_coef_store.sv",
    "build/eco/src/rtl/part/lira_drain_port.sv",
    "build/eco/src/rtl/part/lira_filter.sv",
    "build/eco/src/rtl/part/lira_part_in.sv",
    "build/eco/src/rtl/part/lira_part_mbist.sv",
    "build/eco/src/rtl/part/lira_part.sv",
    "build/eco/src/rtl/top/lira_adc_in.sv",
    "build/eco/src/rtl/top/lira_delay_buffer.sv",
    "build/eco/src/rtl/top/lira_drain_ctrl.sv",
    "build/eco/src/rtl/top/lira_fit.sv",
    "build/eco/src/rtl/top/lira_lockmass.sv",
    "build/eco/src/rtl/top/lira_estimate.sv",
    "build/eco/src/rtl/top/lira_evt_pipe.sv",
    "build/eco/src/rtl/top/lira_mbist.sv",
    "build/eco/src/rtl/top/lira_phase_acc.sv",
    "build/eco/src/rtl/top/lira_reg_bridge.sv",
    "build/eco/src/rtl/top/lira_resample_front.sv",
    "build/eco/src/rtl/top/lira_settings.sv",
    "build/eco/src/rtl/top/lira_sum_out.sv",
    "build/eco/src/rtl/top/lira_test_ctrl.sv",
    "build/eco/src/rtl/top/lira_acc.sv"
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
      "build/eco/src/tb/lira_acc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload +case_dir=build/eco/src/tests/cases",
      "+test=offset_sweep +case_dir=build/eco/src/tests/cases",
      "+test=push_gaps +case_dir=build/eco/src/tests/cases",
      "+test=closing +case_dir=build/eco/src/tests/cases",
      "+test=core_reset +case_dir=build/eco/src/tests/cases",
      "+test=reg_reset_drop_error +case_dir=build/eco/src/tests/cases",
      "+test=peaks +case_dir=build/eco/src/tests/cases",
      "+test=clamps +case_dir=build/eco/src/tests/cases",
      "+test=ready_random +case_dir=build/eco/src/tests/cases",
      "+test=coefficients +case_dir=build/eco/src/tests/cases",
      "+test=mbist +case_dir=build/eco/src/tests/cases",
      "+test=mbist_faults_saturation +case_dir=build/eco/src/tests/cases"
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
