{
  "top": "aln_band",
  "files": [
    "rtl/common/langur_pkg.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/band/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "adc_clk", "period_ns": 0.8889, "target_ns": 0.8889}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "langur_tb",
    "files": [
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
      "rtl/top/sram_2p_64x64.sv",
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
    ],
    "instance": "dut.u_band_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/langur_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aln_band_full_rate.sdc",
      "constraints/aln_band_scan_capture.sdc"
    ]
  },
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["TU Wien doctoral thesis on HEX and TRIX clock distribution, Chapter 6, Point-to-Point Communication in Multi-Synchronous Architectures, Sections 6.3 and 6.4"]}
}
