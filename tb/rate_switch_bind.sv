// =============================================================================
// rate_switch_bind.sv : rate switch monitor on the routed top netlist
// =============================================================================

// The mux output is the output pin of the glitch-free mux's joining NAND
// cell, which keeps its instance name through synthesis and layout. The overflow status
// is taken at each partition's pin.
bind langur_aln rate_switch_monitor u_rate_switch_monitor (
  .mux_out      (\u_clk_ctrl.u_clk_mux.u_clk_join .Y),
  .clk_core_out (clk_core_out),
  .adc_rate     (adc_rate),
  .core_rst_n   (core_rst_n),
  .aresetn      (aresetn),
  .aln_valid    ({aln_valid_3, aln_valid_2, aln_valid_1, aln_valid_0}),
  .overflow     ({u_band_3.stat_overflow, u_band_2.stat_overflow, u_band_1.stat_overflow, u_band_0.stat_overflow})
);

// The pulses of both forwarded clocks at each rate are reported beside the
// monitor's figures; they are not judged.
bind langur_aln pulse_report #(.NAME("clk_core_out")) u_pulse_core_out (
  .clk        (clk_core_out),
  .core_rst_n (core_rst_n),
  .aresetn    (aresetn),
  .adc_rate   (adc_rate)
);

bind langur_aln pulse_report #(.NAME("aclk_out")) u_pulse_aclk_out (
  .clk        (aclk_out),
  .core_rst_n (core_rst_n),
  .aresetn    (aresetn),
  .adc_rate   (adc_rate)
);

// Two register clock pins: the top's register with the widest shortest pulse
// in the static estimate, and a partition register on the east outputs. The
// SRAM pins, at the estimate's other end, sit behind gates that open only
// for accesses, so their pulses are the static estimate's alone.
bind langur_aln pulse_report #(.NAME("register u_ekf.tag_mem_write[6][0]")) u_pulse_top_register (
  .clk        (\u_ekf.tag_mem_write[6][0]$_DFF_P_ .CLK),
  .core_rst_n (core_rst_n),
  .aresetn    (aresetn),
  .adc_rate   (adc_rate)
);

bind langur_aln pulse_report #(.NAME("register u_band_0/u_out.aln_data[0]")) u_pulse_band_register (
  .clk        (u_band_0.\u_out.aln_data[0]$_DFF_P_ .CLK),
  .core_rst_n (core_rst_n),
  .aresetn    (aresetn),
  .adc_rate   (adc_rate)
);
