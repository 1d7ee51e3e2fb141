{
  "top": "gabbro_cle",
  "files": [
    "rtl/cle_avg_ctrl.sv",
    "rtl/cle_avg_pipe.sv",
    "rtl/cle_avg_rotate.sv",
    "rtl/cle_avg_slice.sv",
    "rtl/cle_back.sv",
    "rtl/cle_capture.sv",
    "rtl/cle_clock_gate.sv",
    "rtl/cle_clock_mux.sv",
    "rtl/cle_corr_accum.sv",
    "rtl/cle_corr_ctrl.sv",
    "rtl/cle_corr_lane.sv",
    "rtl/cle_corr_replica.sv",
    "rtl/cle_ctrl_results.sv",
    "rtl/cle_ctrl_settings.sv",
    "rtl/cle_estimate_ctrl.sv",
    "rtl/cle_fft.sv",
    "rtl/cle_fft_twiddle_table.sv",
    "rtl/cle_fit.sv",
    "rtl/cle_fit_basis.sv",
    "rtl/cle_fit_divide.sv",
    "rtl/cle_fit_mac.sv",
    "rtl/cle_front.sv",
    "rtl/cle_loss_db.sv",
    "rtl/cle_loss_leading_one.sv",
    "rtl/cle_loss_log2_table.sv",
    "rtl/cle_prbs_lock.sv",
    "rtl/cle_preset_port.sv",
    "rtl/cle_regs.sv",
    "rtl/cle_reset_sync.sv",
    "rtl/cle_rf_64x64.sv",
    "rtl/cle_ring_node.sv",
    "rtl/cle_select.sv",
    "rtl/cle_sram_256x128.sv",
    "rtl/cle_sync.sv",
    "rtl/cle_train_port.sv",
    "rtl/gabbro_cle.sv"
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
      "tb/gabbro_cle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lowrate,ratechange",
      "+test=core_reset,ring_reset",
      "+test=gaps_ready,lock",
      "+test=cases",
      "+test=wrap,ring",
      "+test=abort_end,fetch_switch",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+9",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+10",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13",
      "+test=both_resets +verilator+rand+reset+1",
      "+test=both_resets +verilator+rand+reset+0"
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
    "config": "flow/config.mk",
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
