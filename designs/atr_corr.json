{
  "top": "atr_corr",
  "files": [
    "rtl/corr/atr_corr_twiddle.sv",
    "rtl/corr/atr_corr_position.sv",
    "rtl/corr/atr_corr_lane.sv",
    "rtl/corr/atr_corr_peak.sv",
    "rtl/corr/atr_corr_seq.sv",
    "rtl/corr/atr_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "atr_tb",
    "files": [
      "rtl/lib/atr_clock_gate.sv",
      "rtl/lib/atr_pad_in.sv",
      "rtl/lib/atr_pad_out.sv",
      "rtl/lib/atr_pad_supply.sv",
      "rtl/lib/atr_revision.sv",
      "rtl/lib/atr_sram_1p512x64.sv",
      "rtl/lib/atr_sram_2p512x32.sv",
      "rtl/lib/atr_sync2.sv",
      "rtl/chip/atr_acq.sv",
      "rtl/chip/atr_adc_if.sv",
      "rtl/chip/atr_cancel_store.sv",
      "rtl/chip/atr_cancel.sv",
      "rtl/chip/atr_clkrst.sv",
      "rtl/chip/atr_fe.sv",
      "rtl/chip/atr_fe_cic.sv",
      "rtl/chip/atr_fe_fir.sv",
      "rtl/chip/atr_host.sv",
      "rtl/chip/atr_host_pps.sv",
      "rtl/chip/atr_host_queue.sv",
      "rtl/chip/atr_host_spi.sv",
      "rtl/chip/atr_padring.sv",
      "rtl/chip/atr_rake.sv",
      "rtl/chip/atr_rake_sine.sv",
      "rtl/chip/atr_resbuf.sv",
      "rtl/chip/atr_chip.sv",
      "model/atr_signal_pkg.sv",
      "model/atr_model_pkg.sv",
      "tb/atr_adc_source.sv",
      "tb/atr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_corr",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=late_pass",
      "+test=lags",
      "+test=lookahead",
      "+test=ahead_lists",
      "+test=ahead_loop",
      "+test=adc_frame,starts",
      "+test=settings",
      "+test=pps",
      "+test=fingers",
      "+test=ties,thaw"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atr_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/atr_corr/setup.tcl",
    "sdc": [
      "constraints/atr_corr.func.sdc",
      "constraints/atr_corr.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
