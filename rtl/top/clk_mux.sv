// =============================================================================
// clk_mux.sv : glitch-free mux of the fast and slow clocks
// =============================================================================

module clk_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic select_fast,
  input  logic power_rst_n,
  output logic clk_out,
  output logic fast_on,
  output logic slow_on
);

  // The control flops are QN-only cells with asynchronous set and reset.
  // Each stage stores the inverse of its D pin, so the polarity alternates
  // along the chain and no inverter is needed between the stages.

  logic tie_high;
  logic fast_want_n;
  logic fast_meta;
  logic fast_sync_n;
  logic clk_fast_n;
  logic fast_gclk_n;
  logic slow_want_n;
  logic slow_meta;
  logic slow_sync_n;
  logic clk_slow_n;
  logic slow_gclk_n;

  assign tie_high = 1'b1;

  // ---------------------------------------------------------------------------
  // Fast branch, on at power-up
  // ---------------------------------------------------------------------------
  assign fast_want_n = ~select_fast | slow_on;

  DFFASRHQNx1_ASAP7_75t_R u_fast_meta (
    .CLK    (clk_fast),
    .D      (fast_want_n),
    .RESETN (power_rst_n),
    .SETN   (tie_high),
    .QN     (fast_meta)
  );

  DFFASRHQNx1_ASAP7_75t_R u_fast_sync (
    .CLK    (clk_fast),
    .D      (fast_meta),
    .RESETN (tie_high),
    .SETN   (power_rst_n),
    .QN     (fast_sync_n)
  );

  // Enable changes on the falling edge, while the clock is low
  INVx2_ASAP7_75t_R u_fast_clk_inv (
    .A (clk_fast),
    .Y (clk_fast_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_fast_enable (
    .CLK    (clk_fast_n),
    .D      (fast_sync_n),
    .RESETN (power_rst_n),
    .SETN   (tie_high),
    .QN     (fast_on)
  );

  NAND2x2_ASAP7_75t_R u_fast_gate (
    .A (clk_fast),
    .B (fast_on),
    .Y (fast_gclk_n)
  );

  // ---------------------------------------------------------------------------
  // Slow branch, off at power-up
  // ---------------------------------------------------------------------------
  assign slow_want_n = select_fast | fast_on;

  DFFASRHQNx1_ASAP7_75t_R u_slow_meta (
    .CLK    (clk_slow),
    .D      (slow_want_n),
    .RESETN (tie_high),
    .SETN   (power_rst_n),
    .QN     (slow_meta)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_sync (
    .CLK    (clk_slow),
    .D      (slow_meta),
    .RESETN (power_rst_n),
    .SETN   (tie_high),
    .QN     (slow_sync_n)
  );

  INVx2_ASAP7_75t_R u_slow_clk_inv (
    .A (clk_slow),
    .Y (clk_slow_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_enable (
    .CLK    (clk_slow_n),
    .D      (slow_sync_n),
    .RESETN (tie_high),
    .SETN   (power_rst_n),
    .QN     (slow_on)
  );

  NAND2x2_ASAP7_75t_R u_slow_gate (
    .A (clk_slow),
    .B (slow_on),
    .Y (slow_gclk_n)
  );

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  // The branch gates and the join are NAND gates, so the output is still the
  // OR of the two gated clocks. Each clock edge passes one falling and one
  // rising output, so the two stages' unequal rise and fall delays cancel
  // instead of adding up, and the mux keeps the clock's duty cycle. The cells
  // and their threshold flavours were chosen from their rise and fall delays
  // at the loads of the layout, where the flow places them by script
  // (scripts/clock_mux_choice.tcl and .py).
  NAND2xp67_ASAP7_75t_SL u_clk_join (
    .A (fast_gclk_n),
    .B (slow_gclk_n),
    .Y (clk_out)
  );

endmodule
