{
  "top": "nemours_rbn",
  "files": [
    "rtl/nemours_rbn.v",
    "rtl/rbn_arbiter.v",
    "rtl/rbn_bank.v",
    "rtl/rbn_bank_sram.v",
    "rtl/rbn_binning.v",
    "rtl/rbn_clock_gate.v",
    "rtl/rbn_clock_reset.v",
    "rtl/rbn_divider.v",
    "rtl/rbn_energy_q.v",
    "rtl/rbn_event_counters.v",
    "rtl/rbn_event_input.v",
    "rtl/rbn_lane.v",
    "rtl/rbn_priority.v",
    "rtl/rbn_products.v",
    "rtl/rbn_readout.v",
    "rtl/rbn_regfile.v",
    "rtl/rbn_reset_sync.v",
    "rtl/rbn_run_control.v",
    "rtl/rbn_sqrt.v",
    "rtl/rbn_stage_register.v",
    "rtl/rbn_table_sram.v",
    "rtl/rbn_time_correct.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_nemours_rbn",
    "files": [
      "tb/rbn_ref_pkg.sv",
      "tb/tb_nemours_rbn.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=same_bin",
      "+test=saturation",
      "+test=range",
      "+test=readout",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=latency",
      "+test=peak_counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbn_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}