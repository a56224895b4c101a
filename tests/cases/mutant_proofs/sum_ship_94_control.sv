// =============================================================================
// sum_ship_94_control.sv : mutant 94 with a live neighbor
// =============================================================================

module sum_ship_94_control
  import langur_pkg::*;
(
  input  logic clk_core
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Every register starts at an arbitrary value. The core reset pin is low in
  // the first cycle only.
  logic [3:0] age = 4'd0;
  logic       settled;

  always_ff @(posedge clk_core) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  assign settled = (age >= 4'd10);

  logic core_rst_n;
  logic core_reset_n;

  assign core_rst_n = (age != 4'd0);

  rst_sync u_sync (
    .clk         (clk_core),
    .rst_n_async (core_rst_n),
    .rst_n       (core_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Band control and neighbor correlator
  // ---------------------------------------------------------------------------
  logic core_reset;
  logic enable;
  logic hold;
  logic read_run;
  logic read_flush;
  logic window_start;
  logic window_end;
  logic coarse;
  logic next_coarse;
  logic [5:0] status;

  band_ctrl u_ctrl (
    .clk_core         (clk_core),
    .core_rst_n       (core_reset_n),
    .cfg_enable       (1'b1),
    .cfg_hold         (1'b0),
    .cfg_window       (2'd0),
    .coef_pending     (1'b0),
    .core_reset       (core_reset),
    .enable           (enable),
    .hold             (hold),
    .read_run         (read_run),
    .read_flush       (read_flush),
    .read_start       (1'b0),
    .hold_ack         (1'b0),
    .adc_in_reset     (1'b0),
    .adc_side_reset   (1'b0),
    .overflow         (1'b0),
    .underflow        (1'b0),
    .delay_limit      (1'b0),
    .pilot_reload     (1'b0),
    .window_start     (window_start),
    .window_end       (window_end),
    .coarse           (coarse),
    .next_coarse      (next_coarse),
    .stat_hold_ack    (status[0]),
    .stat_adc_reset   (status[1]),
    .stat_overflow    (status[2]),
    .stat_underflow   (status[3]),
    .stat_coarse      (status[4]),
    .stat_delay_limit (status[5])
  );

  // A live neighbor, as in bands 0 to 2. The inputs are constants, which
  // keeps the run short: the band runs with the shortest window, and both
  // sample streams carry ones. Lag 6 then sees one product more than lag 7 in
  // the first window.
  logic                               nbr_in_valid;
  logic [ALN_BITS-1:0]                nbr_in_data;
  logic                               sample_valid;
  logic [ALN_BITS-1:0]                sample;
  logic [COARSE_LAGS-1:0][ALN_BITS:0] early_pilot_terms;
  logic [COARSE_LAGS-1:0][ALN_BITS:0] pilot_terms;

  assign nbr_in_valid      = 1'b1;
  assign nbr_in_data       = 12'd1;
  assign sample_valid      = 1'b1;
  assign sample            = 12'd1;
  assign early_pilot_terms = '0;
  assign pilot_terms       = '0;

  logic [ALN_BITS-1:0]        aligned_sample;
  logic                       aligned_valid;
  logic [CORR_LAGS-1:0][23:0] lag_terms;

  nbr_corr #(
    .LAGS         (CORR_LAGS),
    .ALIGN_STAGES (CORR_LAGS / 2 + 1)
  ) u_nbr (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .nbr_in_valid   (nbr_in_valid),
    .nbr_in_data    (nbr_in_data),
    .sample         (sample),
    .sample_valid   (sample_valid),
    .aligned_sample (aligned_sample),
    .aligned_valid  (aligned_valid),
    .coarse         (next_coarse),
    .pilot          (early_pilot_terms),
    .terms          (lag_terms)
  );

  // ---------------------------------------------------------------------------
  // Real and mutated shipping
  // ---------------------------------------------------------------------------
  logic                sum_valid  [2];
  logic                sum_first  [2];
  logic                sum_coarse [2];
  logic [SUM_BITS-1:0] sum_data   [2];

  sum_ship #(
    .LAGS (CORR_LAGS)
  ) u_ref (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .scan_en      (1'b0),
    .window_start (window_start),
    .window_end   (window_end),
    .coarse       (coarse),
    .pilot_terms  (pilot_terms),
    .lag_terms    (lag_terms),
    .sum_valid    (sum_valid[0]),
    .sum_first    (sum_first[0]),
    .sum_coarse   (sum_coarse[0]),
    .sum_data     (sum_data[0])
  );

  sum_ship_mut #(
    .LAGS (CORR_LAGS)
  ) u_mut (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .scan_en      (1'b0),
    .window_start (window_start),
    .window_end   (window_end),
    .coarse       (coarse),
    .pilot_terms  (pilot_terms),
    .lag_terms    (lag_terms),
    .sum_valid    (sum_valid[1]),
    .sum_first    (sum_first[1]),
    .sum_coarse   (sum_coarse[1]),
    .sum_data     (sum_data[1])
  );

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  // The banks hold power-up values until the first window after the reset
  // ends, and the data pins follow them one cycle later. No sum is valid
  // before then.
  logic banked   = 1'b0;
  logic banked_q = 1'b0;

  always_ff @(posedge clk_core) begin
    if (settled && window_end) begin
      banked <= 1'b1;
    end
    banked_q <= banked;
  end

  always_comb begin
    if (settled) begin
      assert (sum_valid[0] == sum_valid[1]);
      assert (sum_first[0] == sum_first[1]);
      assert (sum_coarse[0] == sum_coarse[1]);
      assert (banked_q || !sum_valid[0]);
      if (banked_q) begin
        assert (sum_data[0] == sum_data[1]);
      end
    end
  end

endmodule
