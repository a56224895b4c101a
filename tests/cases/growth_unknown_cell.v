// =============================================================================
// growth_unknown_cell.v : layout with a cell that no flow step names
// =============================================================================

module aln_band (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;

  SDFHx1_ASAP7_75t_R \u_reg.q$_DFF_P_  (.CLK(clk_core), .D(n3), .QN(q), .SE(1'b0), .SI(1'b0));
  INVx2_ASAP7_75t_R _100_ (.A(d), .Y(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R spare_buffer_7 (.A(n2), .Y(n3));
endmodule
