{
  "top": "gabbro_cle",
  "files": [
    "build/low_power/src/rtl/cle_avg_ctrl.sv",
    "build/low_power/src/rtl/cle_avg_pipe.sv",
    "build/low_power/src/rtl/cle_avg_rotate.sv",
    "build/low_power/src/rtl/cle_avg_slice.sv",
    "build/low_power/src/rtl/cle_back.sv",
    "build/low_power/src/rtl/cle_capture.sv",
    "build/low_power/src/rtl/cle_clock_gate.sv",
    "build/low_power/src/rtl/cle_clock_mux.sv",
    "build/low_power/src/rtl/cle_corr_accum.sv",
    "build/low_power/src/rtl/cle_corr_ctrl.sv",
    "build/low_power/src/rtl/cle_corr_lane.sv",
    "build/low_power/src/rtl/cle_corr_replica.sv",
    "build/low_power/src/rtl/cle_ctrl_results.sv",
    "build/low_power/src/rtl/cle_ctrl_settings.sv",
    "build/low_power/src/rtl/cle_estimate_ctrl.sv",
    "build/low_power/src/rtl/cle_fft.sv",
    "build/low_power/src/rtl/cle_fft_twiddle_table.sv",
    "build/low_power/src/rtl/cle_fit.sv",
    "build/low_power/src/rtl/cle_fit_basis.sv",
    "build/low_power/src/rtl/cle_fit_divide.sv",
    "build/low_power/src/rtl/cle_fit_mac.sv",
    "build/low_power/src/rtl/cle_front.sv",
    "build/low_power/src/rtl/cle_loss_db.sv",
    "build/low_power/src/rtl/cle_loss_leading_one.sv",
    "build/low_power/src/rtl/cle_loss_log2_table.sv",
    "build/low_power/src/rtl/cle_prbs_lock.sv",
    "build/low_power/src/rtl/cle_preset_port.sv",
    "build/low_power/src/rtl/cle_regs.sv",
    "build/low_power/src/rtl/cle_reset_sync.sv",
    "build/low_power/src/rtl/cle_rf_64x64.sv",
    "build/low_power/src/rtl/cle_ring_node.sv",
    "build/low_power/src/rtl/cle_select.sv",
    "build/low_power/src/rtl/cle_sram_256x256.sv",
    "build/low_power/src/rtl/cle_sync.sv",
    "build/low_power/src/rtl/cle_train_port.sv",
    "build/low_power/src/rtl/gabbro_cle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 0.90353,
      "target_ns": 0.90353
    },
    {
      "port": "clk_lo",
      "period_ns": 1.86182,
      "target_ns": 1.86182
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "gabbro_cle_tb",
    "files": [
      "build/low_power/src/tb/gabbro_cle_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/low_power/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/low_power/src/tests/cases/",
      "+test=lowrate,ratechange,idle_retrain +cases=build/low_power/src/tests/cases/",
      "+test=core_reset,ring_reset,idle_resets +cases=build/low_power/src/tests/cases/",
      "+test=gaps_ready,lock,idle_gate +cases=build/low_power/src/tests/cases/",
      "+test=cases,flags_error4 +cases=build/low_power/src/tests/cases/",
      "+test=wrap,ring,idle_start +cases=build/low_power/src/tests/cases/",
      "+test=abort_end,fetch_switch,idle_fetch +cases=build/low_power/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+9 +cases=build/low_power/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+10 +cases=build/low_power/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13 +cases=build/low_power/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+1 +cases=build/low_power/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+0 +cases=build/low_power/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cle_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_low_power.mk",
    "sdc": [
      "constraints/gabbro_cle_wide_sram.sdc"
    ]
  },
  "goal": {
    "figure": "estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
