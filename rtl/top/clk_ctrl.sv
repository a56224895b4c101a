// =============================================================================
// clk_ctrl.sv : clock muxes, aclk divider and reset synchronizers
// =============================================================================

module clk_ctrl (
  input  logic       clk_fast,
  input  logic       clk_slow,
  input  logic       scan_clk,
  input  logic [3:0] adc_clk,
  input  logic       pt_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       aresetn,
  input  logic       pt_rst_n,
  input  logic       select_fast,
  output logic       fast_on,
  output logic       slow_on,
  output logic       clk_core,
  output logic       aclk,
  output logic [3:0] band_adc_clk,
  output logic       pipe_clk,
  output logic       clk_core_out,
  output logic       aclk_out,
  output logic       core_reset_n,
  output logic       axi_reset_n,
  output logic       pipe_reset_n,
  output logic       power_reset_n
);

  logic power_rst_n;
  logic tie_high;
  logic fast_forced;
  logic force_next;
  logic fast_request;
  logic clk_muxed;
  logic clk_core_out_n;
  logic aclk_phase;
  logic axi_rst_n_async;

  // Power-up reset: core and AXI resets both asserted
  assign power_rst_n = core_rst_n | aresetn;

  assign tie_high = 1'b1;

  // ---------------------------------------------------------------------------
  // Core clock
  // ---------------------------------------------------------------------------
  // The power-up reset asks the mux for clk_fast at once and keeps asking
  // until rate_ctrl, which takes the reset only on core clock edges, selects
  // clk_fast itself. The request therefore never falls back while the mux
  // changes over, and the mux leaves a stopped clk_slow however short the
  // reset is. The flop is not a scan cell.
  assign force_next   = select_fast | ~fast_forced;
  assign fast_request = select_fast | fast_forced;

  DFFASRHQNx1_ASAP7_75t_R u_fast_force (
    .CLK    (clk_core),
    .D      (force_next),
    .RESETN (power_rst_n),
    .SETN   (tie_high),
    .QN     (fast_forced)
  );

  clk_mux u_clk_mux (
    .clk_fast    (clk_fast),
    .clk_slow    (clk_slow),
    .select_fast (fast_request),
    .fast_forced (fast_forced),
    .clk_out     (clk_muxed),
    .fast_on     (fast_on),
    .slow_on     (slow_on)
  );

  clk_tmux u_core_tmux (
    .clk       (clk_muxed),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  // clk_core_out leaves through two inverters, so that each edge passes one
  // rising and one falling stage and their unequal delays cancel. The cells
  // are chosen by those delays at places that the layout holds.
  INVx2_ASAP7_75t_R u_core_out_inv (
    .A (clk_core),
    .Y (clk_core_out_n)
  );

  INVx4_ASAP7_75t_R u_core_out_drv (
    .A (clk_core_out_n),
    .Y (clk_core_out)
  );

  // ---------------------------------------------------------------------------
  // AXI clock, every second core pulse
  // ---------------------------------------------------------------------------
  // The phase has only the power-up reset, so aclk keeps running through a
  // reset of the core domain alone. It is held at 1 during the power-up reset
  // itself, so that aclk runs at the core rate and the AXI reset synchronizer
  // and the RATE register see edges.
  always_ff @(posedge clk_core) begin
    if (!power_reset_n) begin
      aclk_phase <= 1'b1;
    end else begin
      aclk_phase <= ~aclk_phase;
    end
  end

  clk_gate u_aclk_gate (
    .clk         (clk_core),
    .enable      (aclk_phase),
    .test_enable (scan_en),
    .gclk        (aclk)
  );

  BUFx4_ASAP7_75t_R u_aclk_out_buf (
    .A (aclk),
    .Y (aclk_out)
  );

  // ---------------------------------------------------------------------------
  // Band and pass-through clocks
  // ---------------------------------------------------------------------------
  // Under test each band's adc_clk takes scan_clk from the core root, so the
  // core tree reaches both clock pins of a partition alike and its FIFO paths
  // between them keep the hold that the partition closed.
  clk_tmux u_adc_tmux_0 (
    .clk       (adc_clk[0]),
    .scan_clk  (clk_core),
    .test_mode (test_mode),
    .clk_out   (band_adc_clk[0])
  );

  clk_tmux u_adc_tmux_1 (
    .clk       (adc_clk[1]),
    .scan_clk  (clk_core),
    .test_mode (test_mode),
    .clk_out   (band_adc_clk[1])
  );

  clk_tmux u_adc_tmux_2 (
    .clk       (adc_clk[2]),
    .scan_clk  (clk_core),
    .test_mode (test_mode),
    .clk_out   (band_adc_clk[2])
  );

  clk_tmux u_adc_tmux_3 (
    .clk       (adc_clk[3]),
    .scan_clk  (clk_core),
    .test_mode (test_mode),
    .clk_out   (band_adc_clk[3])
  );

  clk_tmux u_pt_tmux (
    .clk       (pt_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pipe_clk)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  rst_sync u_core_rst_sync (
    .clk         (clk_core),
    .rst_n_async (core_rst_n),
    .rst_n       (core_reset_n)
  );

  // The power-up reset holds the aclk phase, so aclk runs at the core rate
  // until it ends. The AXI domain is kept in reset until then, so that its
  // first cycle is a divided one. Under test the port alone clears it.
  assign axi_rst_n_async = aresetn & (power_reset_n | test_mode);

  rst_sync u_axi_rst_sync (
    .clk         (aclk),
    .rst_n_async (axi_rst_n_async),
    .rst_n       (axi_reset_n)
  );

  rst_sync u_pt_rst_sync (
    .clk         (pipe_clk),
    .rst_n_async (pt_rst_n),
    .rst_n       (pipe_reset_n)
  );

  rst_sync u_power_rst_sync (
    .clk         (clk_core),
    .rst_n_async (power_rst_n),
    .rst_n       (power_reset_n)
  );

endmodule
