{
  "top": "sve_top",
  "files": [
    "build/eco1/src/rtl/sve_pkg.sv",
    "build/eco1/src/rtl/sve_sram_2p512x32.sv",
    "build/eco1/src/rtl/sve_clock_gate.sv",
    "build/eco1/src/rtl/sve_sync_bit.sv",
    "build/eco1/src/rtl/sve_reset_sync.sv",
    "build/eco1/src/rtl/sve_spec_in.sv",
    "build/eco1/src/rtl/sve_ifft16.sv",
    "build/eco1/src/rtl/sve_intensity.sv",
    "build/eco1/src/rtl/sve_look_writer.sv",
    "build/eco1/src/rtl/sve_doppler.sv",
    "build/eco1/src/rtl/sve_corr_ctrl.sv",
    "build/eco1/src/rtl/sve_corr_window.sv",
    "build/eco1/src/rtl/sve_lag_unit.sv",
    "build/eco1/src/rtl/sve_corr_results.sv",
    "build/eco1/src/rtl/sve_peak_search.sv",
    "build/eco1/src/rtl/sve_lsq_fit.sv",
    "build/eco1/src/rtl/sve_record_out.sv",
    "build/eco1/src/rtl/sve_status_core.sv",
    "build/eco1/src/rtl/sve_apb_regs.sv",
    "build/eco1/src/rtl/sve_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sve_tb",
    "files": [
      "build/eco1/src/tb/sve_sram_monitor_pkg.sv",
      "build/eco1/src/tb/sve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pauses +seed=3",
      "+test=backpressure +seed=4",
      "+test=first_transfer +seed=5",
      "+test=corner",
      "+test=framing",
      "+test=registers",
      "+test=clear_resets +seed=9",
      "+test=resets +seed=10",
      "+test=crossing +seed=11",
      "+test=clear_events +seed=15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sve_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sve_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
