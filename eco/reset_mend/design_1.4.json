{
  "top": "gabbro_cle",
  "files": [
    "build/reset_mend/1.4/src/rtl/cle_avg_ctrl.sv",
    "build/reset_mend/1.4/src/rtl/cle_avg_pipe.sv",
    "build/reset_mend/1.4/src/rtl/cle_avg_rotate.sv",
    "build/reset_mend/1.4/src/rtl/cle_avg_slice.sv",
    "build/reset_mend/1.4/src/rtl/cle_back.sv",
    "build/reset_mend/1.4/src/rtl/cle_capture.sv",
    "build/reset_mend/1.4/src/rtl/cle_clock_gate.sv",
    "build/reset_mend/1.4/src/rtl/cle_clock_mux.sv",
    "build/reset_mend/1.4/src/rtl/cle_corr_accum.sv",
    "build/reset_mend/1.4/src/rtl/cle_corr_ctrl.sv",
    "build/reset_mend/1.4/src/rtl/cle_corr_lane.sv",
    "build/reset_mend/1.4/src/rtl/cle_corr_replica.sv",
    "build/reset_mend/1.4/src/rtl/cle_ctrl_results.sv",
    "build/reset_mend/1.4/src/rtl/cle_ctrl_settings.sv",
    "build/reset_mend/1.4/src/rtl/cle_estimate_ctrl.sv",
    "build/reset_mend/1.4/src/rtl/cle_fft.sv",
    "build/reset_mend/1.4/src/rtl/cle_fft_twiddle_table.sv",
    "build/reset_mend/1.4/src/rtl/cle_fit.sv",
    "build/reset_mend/1.4/src/rtl/cle_fit_basis.sv",
    "build/reset_mend/1.4/src/rtl/cle_fit_divide.sv",
    "build/reset_mend/1.4/src/rtl/cle_fit_mac.sv",
    "build/reset_mend/1.4/src/rtl/cle_front.sv",
    "build/reset_mend/1.4/src/rtl/cle_loss_db.sv",
    "build/reset_mend/1.4/src/rtl/cle_loss_leading_one.sv",
    "build/reset_mend/1.4/src/rtl/cle_loss_log2_table.sv",
    "build/reset_mend/1.4/src/rtl/cle_prbs_lock.sv",
    "build/reset_mend/1.4/src/rtl/cle_preset_port.sv",
    "build/reset_mend/1.4/src/rtl/cle_regs.sv",
    "build/reset_mend/1.4/src/rtl/cle_reset_sync.sv",
    "build/reset_mend/1.4/src/rtl/cle_rf_64x64.sv",
    "build/reset_mend/1.4/src/rtl/cle_ring_node.sv",
    "build/reset_mend/1.4/src/rtl/cle_select.sv",
    "build/reset_mend/1.4/src/rtl/cle_sram_256x128.sv",
    "build/reset_mend/1.4/src/rtl/cle_sync.sv",
    "build/reset_mend/1.4/src/rtl/cle_train_port.sv",
    "build/reset_mend/1.4/src/rtl/gabbro_cle.sv"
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
      "build/reset_mend/1.4/src/tb/gabbro_cle_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/reset_mend/1.4/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=lowrate,ratechange +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=core_reset,ring_reset,reset_switch,status_reset +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=gaps_ready,lock +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=cases,flags_error4 +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=power_on,wrap,ring +verilator+rand+reset+2 +verilator+seed+19 +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=abort_end,fetch_switch,reset_fetch +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+9 +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+10 +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13 +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+1 +cases=build/reset_mend/1.4/src/tests/cases/",
      "+test=both_resets +verilator+rand+reset+0 +cases=build/reset_mend/1.4/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cle_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_reset_spares.mk",
    "sdc": [
      "constraints/gabbro_cle.sdc"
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
