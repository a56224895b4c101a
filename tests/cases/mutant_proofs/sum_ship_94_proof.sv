// =============================================================================
// sum_ship_94_proof.sv : band 3 sum shipping against mutant 94
// =============================================================================

module sum_ship_94_proof
  import langur_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               core_rst_n,
  input  logic                               cfg_enable,
  input  logic                               cfg_hold,
  input  logic [1:0]                         cfg_window,
  input  logic                               coef_pending,
  input  logic                               read_start,
  input  logic                               hold_ack,
  input  logic                               adc_in_reset,
  input  logic                               overflow,
  input  logic                               underflow,
  input  logic                               delay_limit,
  input  logic                               pilot_reload,
  input  logic [ALN_BITS-1:0]                sample,
  input  logic                               sample_valid,
  input  logic [COARSE_LAGS-1:0][ALN_BITS:0] early_pilot_terms,
  input  logic [COARSE_LAGS-1:0][ALN_BITS:0] pilot_terms
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Every register starts at an arbitrary value. The core reset pin is low in
  // the first cycle and free after it.
  logic [3:0] age = 4'd0;
  logic       settled;

  always_ff @(posedge clk_core) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  assign settled = (age >= 4'd10);

  always_comb begin
    if (age == 4'd0) begin
      assume (!core_rst_n);
    end
  end

  logic core_reset_n;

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
    .cfg_enable       (cfg_enable),
    .cfg_hold         (cfg_hold),
    .cfg_window       (cfg_window),
    .coef_pending     (coef_pending),
    .core_reset       (core_reset),
    .enable           (enable),
    .hold             (hold),
    .read_run         (read_run),
    .read_flush       (read_flush),
    .read_start       (read_start),
    .hold_ack         (hold_ack),
    .adc_in_reset     (adc_in_reset),
    .adc_side_reset   (adc_in_reset),
    .overflow         (overflow),
    .underflow        (underflow),
    .delay_limit      (delay_limit),
    .pilot_reload     (pilot_reload),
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

  // Band 3's neighbor pins are tied to 0 at the top
  logic [ALN_BITS-1:0]        aligned_sample;
  logic                       aligned_valid;
  logic [CORR_LAGS-1:0][23:0] lag_terms;

  nbr_corr #(
    .LAGS         (CORR_LAGS),
    .ALIGN_STAGES (CORR_LAGS / 2 + 1)
  ) u_nbr (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .nbr_in_valid   (1'b0),
    .nbr_in_data    ('0),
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

  // ---------------------------------------------------------------------------
  // Lemmas
  // ---------------------------------------------------------------------------
  // The last two lags never see a neighbor sample, so their terms, running
  // sums and banked low halves stay 0. The rest of the state agrees.
  always_comb begin
    if (settled) begin
      assert (u_nbr.neighbor_valid == '0);
      assert (u_nbr.pair_valid == '0);
      assert (lag_terms[6] == '0 && lag_terms[7] == '0);
      assert (u_ref.low_q[9] == '0 && u_ref.low_q[10] == '0);
      assert (u_mut.low_q[9] == '0 && u_mut.low_q[10] == '0);
      assert (u_ref.carry_q[10:9] == '0 && u_mut.carry_q[10:9] == '0);
      for (int i = 0; i < SUMS; i++) begin
        assert (u_ref.low_q[i] == u_mut.low_q[i]);
        assert (u_ref.high_q[i] == u_mut.high_q[i]);
      end
      assert (u_ref.carry_q == u_mut.carry_q);
      assert (u_ref.remaining == u_mut.remaining);
      assert (u_ref.bank_coarse == u_mut.bank_coarse || !banked);
      assert (u_ref.remaining == '0 || banked);
    end
    if (banked) begin
      assert (u_ref.bank_low[9] == '0 && u_ref.bank_low[10] == '0);
      assert (u_mut.bank_low[9] == '0 && u_mut.bank_low[10] == '0);
      assert (u_ref.bank_carry[10:9] == '0 && u_mut.bank_carry[10:9] == '0);
      for (int i = 0; i < SUMS; i++) begin
        assert (u_ref.bank_low[i] == u_mut.bank_low[i]);
        assert (u_ref.bank_high[i] == u_mut.bank_high[i]);
      end
      assert (u_ref.bank_carry == u_mut.bank_carry);
    end
  end

endmodule
