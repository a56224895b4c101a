// =============================================================================
// clk_tmux.sv : scan clock test mux
// =============================================================================

module clk_tmux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  // The select is static in every mode, so a plain AND-OR cell is safe here.
  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
