{
  "top": "langur_aln",
  "files": [
    "rtl/common/langur_pkg.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/band/*.sv",
    "rtl/top/ekf_pkg.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/clk_ctrl.sv",
    "rtl/top/clk_mux.sv",
    "rtl/top/clk_tmux.sv",
    "rtl/top/coef_bcast.sv",
    "rtl/top/corr_accum.sv",
    "rtl/top/ekf.sv",
    "rtl/top/ekf_extract.sv",
    "rtl/top/ekf_int2fp.sv",
    "rtl/top/ekf_microcode.sv",
    "rtl/top/fp32_fma.sv",
    "rtl/top/langur_aln.sv",
    "rtl/top/pt_pipe.sv",
    "rtl/top/rate_ctrl.sv",
    "rtl/top/sram_1p_256x32.sv",
    "rtl/top/sram_2p_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_fast", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_slow", "period_ns": 1.3333, "target_ns": 1.3333},
    {"port": "adc_clk_0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "adc_clk_1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "adc_clk_2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "adc_clk_3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pt_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false},
    {"port": "adc_rst_n_0", "active": "low", "sync": false},
    {"port": "adc_rst_n_1", "active": "low", "sync": false},
    {"port": "adc_rst_n_2", "active": "low", "sync": false},
    {"port": "adc_rst_n_3", "active": "low", "sync": false},
    {"port": "pt_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "langur_tb",
    "files": [
      "model/langur_model_pkg.sv",
      "tb/adc_source.sv",
      "tb/band_checker.sv",
      "tb/langur_tb.sv"
    ],
    "inc": [],
    "data": null,
    "plusargs": [
      "+test=workload",
      "+test=reduced",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_adc +also=adc_reset_status,coarse_adc_reset",
      "+test=reset_pt",
      "+test=valid_gaps +also=pilot_loss",
      "+test=coef_update +also=limit_rise",
      "+test=rate_switch +also=switch_pilot,power_reset",
      "+test=passthrough",
      "+test=phases +also=late_pilot,coarse_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/langur_model_pkg.sv",
  "macros": ["aln_band", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/langur_aln_full_rate.sdc",
      "constraints/langur_aln_scan_capture.sdc"
    ]
  },
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["TU Wien doctoral thesis on HEX and TRIX clock distribution, Chapter 6, Point-to-Point Communication in Multi-Synchronous Architectures, Sections 6.3 and 6.4"]}
}
