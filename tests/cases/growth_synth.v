// =============================================================================
// growth_synth.v : two cells as synthesis leaves them
// =============================================================================

module aln_band (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire n1;

  DFFHQNx1_ASAP7_75t_R \u_reg.q$_DFF_P_  (.CLK(clk_core), .D(n1), .QN(q));
  INVx1_ASAP7_75t_R _100_ (.A(d), .Y(n1));
endmodule
