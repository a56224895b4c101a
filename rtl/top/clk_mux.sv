// =============================================================================
// clk_mux.sv : glitch-free mux of the fast and slow clocks
// =============================================================================

module clk_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic select_fast,
  input  logic fast_forced,
  output logic clk_out,
  output logic fast_on,
  output logic slow_on
);

  // The control flops are QN-only cells with asynchronous set and reset.
  // Each stage stores the inverse of its D pin, so the polarity alternates
  // along the chain and no inverter is needed between the stages. They are
  // not scan cells, so the scan swap leaves them alone.

  logic tie_high;
  logic slow_busy;
  logic fast_want_n;
  logic fast_meta;
  logic fast_confirm_n;
  logic fast_confirmed;
  logic fast_recheck_n;
  logic fast_rechecked;
  logic fast_sync_n;
  logic clk_fast_n;
  logic fast_gclk_n;
  logic slow_want_n;
  logic slow_meta;
  logic slow_sync_n;
  logic clk_slow_n;
  logic slow_gclk_n;
  logic clk_clear_n;
  logic clear_wanted_n;
  logic clear_1;
  logic clear_2_n;
  logic clear_3;
  logic clear_4_n;
  logic clear_5;
  logic slow_clear_n;

  assign tie_high = 1'b1;

  // ---------------------------------------------------------------------------
  // Fast branch
  // ---------------------------------------------------------------------------
  // A power-up reset can raise the select just after the slow branch's first
  // stage has taken a turn-on, which reaches its second stage one clk_slow
  // period later. The fast branch reads only the second stage and the enable,
  // since a first stage feeds nothing but its own next stage, and waits until
  // it has seen both off on three clk_fast edges in a row. Those span 1.78 ns,
  // more than a clk_slow period, so a turn-on held in the first stage shows
  // in one of them. The two signals change on opposite clk_slow edges, so
  // their OR changes once a changeover. The slow branch needs no such wait,
  // because the select never falls while the mux changes over.
  assign slow_busy      = slow_on | ~slow_sync_n;
  assign fast_want_n    = ~select_fast | slow_busy;
  assign fast_confirm_n = fast_want_n | ~fast_meta;
  assign fast_recheck_n = fast_want_n | ~fast_confirmed;

  DFFASRHQNx1_ASAP7_75t_R u_fast_meta (
    .CLK    (clk_fast),
    .D      (fast_want_n),
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (fast_meta)
  );

  DFFASRHQNx1_ASAP7_75t_R u_fast_confirm_meta (
    .CLK    (clk_fast),
    .D      (fast_confirm_n),
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (fast_confirmed)
  );

  DFFASRHQNx1_ASAP7_75t_R u_fast_recheck_meta (
    .CLK    (clk_fast),
    .D      (fast_recheck_n),
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (fast_rechecked)
  );

  DFFASRHQNx1_ASAP7_75t_R u_fast_sync (
    .CLK    (clk_fast),
    .D      (fast_rechecked),
    .RESETN (tie_high),
    .SETN   (tie_high),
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
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (fast_on)
  );

  NAND2x2_ASAP7_75t_R u_fast_gate (
    .A (clk_fast),
    .B (fast_on),
    .Y (fast_gclk_n)
  );

  // ---------------------------------------------------------------------------
  // Slow branch
  // ---------------------------------------------------------------------------
  assign slow_want_n = select_fast | fast_on;

  DFFASRHQNx1_ASAP7_75t_R u_slow_meta (
    .CLK    (clk_slow),
    .D      (slow_want_n),
    .RESETN (tie_high),
    .SETN   (slow_clear_n),
    .QN     (slow_meta)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_sync (
    .CLK    (clk_slow),
    .D      (slow_meta),
    .RESETN (slow_clear_n),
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
    .SETN   (slow_clear_n),
    .QN     (slow_on)
  );

  NAND2x2_ASAP7_75t_R u_slow_gate (
    .A (clk_slow),
    .B (slow_on),
    .Y (slow_gclk_n)
  );

  // ---------------------------------------------------------------------------
  // Slow branch clear, power-up reset
  // ---------------------------------------------------------------------------
  // A power-up reset forces the select to clk_fast, and a running clk_slow
  // then turns its branch off within 2.5 of its periods (3.33 ns). A stopped
  // clk_slow cannot, so the forced select also clears the slow flops once it
  // has passed this chain, at least five clk_fast periods (4.44 ns) after it
  // rose. A running branch is already off by then and the clear changes
  // nothing, and a stopped clock holds its level, so its branch can be cut
  // off at any time. The chain has an inverter of its own, so that the fast
  // enable's clock keeps its load.
  assign clear_wanted_n = ~fast_forced;

  INVx2_ASAP7_75t_R u_clear_clk_inv (
    .A (clk_fast),
    .Y (clk_clear_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_clear_1 (
    .CLK    (clk_clear_n),
    .D      (clear_wanted_n),
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (clear_1)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_clear_2 (
    .CLK    (clk_clear_n),
    .D      (clear_1),
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (clear_2_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_clear_3 (
    .CLK    (clk_clear_n),
    .D      (clear_2_n),
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (clear_3)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_clear_4 (
    .CLK    (clk_clear_n),
    .D      (clear_3),
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (clear_4_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_clear_5 (
    .CLK    (clk_clear_n),
    .D      (clear_4_n),
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (clear_5)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_clear_6 (
    .CLK    (clk_clear_n),
    .D      (clear_5),
    .RESETN (tie_high),
    .SETN   (tie_high),
    .QN     (slow_clear_n)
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
