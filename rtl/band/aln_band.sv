// =============================================================================
// aln_band.sv : band partition top
// =============================================================================

module aln_band
  import langur_pkg::LANES, langur_pkg::ADC_BITS, langur_pkg::ADC_WORD, langur_pkg::ALN_BITS,
         langur_pkg::ALN_WORD, langur_pkg::GAIN_BITS, langur_pkg::DELAY_BITS,
         langur_pkg::DRIFT_BITS, langur_pkg::MU_BITS, langur_pkg::SUM_BITS,
         langur_pkg::COARSE_LAGS;
#(
  parameter int CORR_LAGS = langur_pkg::CORR_LAGS
) (
  // Band input
  input  logic                  adc_clk,
  input  logic                  adc_rst_n,
  input  logic                  adc_valid,
  input  logic [ADC_WORD-1:0]   adc_data,

  // Aligned output
  output logic                  aln_valid,
  output logic [ALN_WORD-1:0]   aln_data,

  // Neighbors
  input  logic                  nbr_in_valid,
  input  logic [ALN_BITS-1:0]   nbr_in_data,
  output logic                  nbr_out_valid,
  output logic [ALN_BITS-1:0]   nbr_out_data,

  // Core clock and reset
  input  logic                  clk_core,
  input  logic                  core_rst_n,

  // Coefficients
  input  logic                  coef_load,
  input  logic [GAIN_BITS-1:0]  coef_gain,
  input  logic [DELAY_BITS-1:0] coef_delay,
  input  logic [DRIFT_BITS-1:0] coef_drift,
  input  logic                  coef_pending,

  // Configuration
  input  logic                  cfg_enable,
  input  logic                  cfg_hold,
  input  logic [1:0]            cfg_window,
  input  logic                  cfg_pilot_start,

  // Partial sums
  output logic                  sum_valid,
  output logic                  sum_first,
  output logic                  sum_coarse,
  output logic [SUM_BITS-1:0]   sum_data,

  // Status
  output logic                  stat_hold_ack,
  output logic                  stat_adc_reset,
  output logic                  stat_overflow,
  output logic                  stat_underflow,
  output logic                  stat_coarse,
  output logic                  stat_delay_limit,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // ---------------------------------------------------------------------------
  // Pipeline depths
  // ---------------------------------------------------------------------------

  // A word popped from the FIFO reaches aln_data 14 core cycles later: tap
  // selection 1, interpolation 9, gain 2 and the pin register 1, after the
  // pop itself.
  localparam int FARROW_STAGES = 9;
  localparam int GAIN_STAGES   = 2;

  // Lane 0 waits CORR_LAGS/2 + 1 cycles for the correlators, so that the
  // neighbor sample of lag 0, the latest one, has arrived.
  localparam int ALIGN_STAGES  = CORR_LAGS / 2 + 1;

  // Pilot offset P, from the cycle in which the generator gives a chip to the
  // cycle in which the word paired with it on time is on aln_data. A chip that
  // is on the adc pins in the cycle in which the generator gives it reaches
  // aln_data 24 cycles later at the reset delay of 8 samples: 8 cycles to the
  // newest window word, 3 until the two-word delay reaches it and 13 more.
  localparam int PILOT_OFFSET  = 24;
  localparam int CHIP_LAG      = ALIGN_STAGES + PILOT_OFFSET - 3;

  // A generator reload fills the correlators' chip history CHIP_LAG +
  // COARSE_LAGS cycles later and reaches the window sums two cycles after
  // that. The count leaves two more cycles before a coarse window begins.
  localparam int RELOAD_CYCLES = CHIP_LAG + COARSE_LAGS + 3;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Capture and FIFO
  // ---------------------------------------------------------------------------

  logic                adc_reset;
  logic                capture_valid;
  logic [ADC_WORD-1:0] capture_data;

  logic                core_reset;
  logic                enable;
  logic                hold;
  logic                read_run;
  logic                read_flush;
  logic                read_start;
  logic                underflow;
  logic                word_valid;
  logic [ADC_WORD-1:0] word_data;
  logic                hold_ack;
  logic                adc_in_reset;
  logic                adc_side_reset;
  logic                overflow;

  band_capture u_capture (
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .adc_reset     (adc_reset),
    .capture_valid (capture_valid),
    .capture_data  (capture_data)
  );

  band_fifo u_fifo (
    .adc_clk        (adc_clk),
    .adc_reset      (adc_reset),
    .write_valid    (capture_valid),
    .write_data     (capture_data),
    .scan_en        (scan_en),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .hold           (hold),
    .read_run       (read_run),
    .read_flush     (read_flush),
    .read_start     (read_start),
    .underflow      (underflow),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .hold_ack       (hold_ack),
    .adc_in_reset   (adc_in_reset),
    .adc_side_reset (adc_side_reset),
    .overflow       (overflow)
  );

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------

  logic delay_limit;
  logic pilot_reload;
  logic window_start;
  logic window_end;
  logic coarse;
  logic next_coarse;

  band_ctrl #(
    .RELOAD_CYCLES (RELOAD_CYCLES)
  ) u_ctrl (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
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
    .adc_side_reset   (adc_side_reset),
    .overflow         (overflow),
    .underflow        (underflow),
    .delay_limit      (delay_limit),
    .pilot_reload     (pilot_reload),
    .window_start     (window_start),
    .window_end       (window_end),
    .coarse           (coarse),
    .next_coarse      (next_coarse),
    .stat_hold_ack    (stat_hold_ack),
    .stat_adc_reset   (stat_adc_reset),
    .stat_overflow    (stat_overflow),
    .stat_underflow   (stat_underflow),
    .stat_coarse      (stat_coarse),
    .stat_delay_limit (stat_delay_limit)
  );

  // ---------------------------------------------------------------------------
  // Coefficients and delay
  // ---------------------------------------------------------------------------

  logic                  load;
  logic [DELAY_BITS-1:0] load_delay;
  logic [DRIFT_BITS-1:0] load_drift;
  logic [GAIN_BITS-1:0]  gain;
  logic [DELAY_BITS-1:0] delay;

  coef_regs #(
    .GAIN_STAGES (FARROW_STAGES)
  ) u_coef (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .coef_load  (coef_load),
    .coef_gain  (coef_gain),
    .coef_delay (coef_delay),
    .coef_drift (coef_drift),
    .load       (load),
    .load_delay (load_delay),
    .load_drift (load_drift),
    .gain       (gain)
  );

  delay_acc u_delay (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .run        (enable),
    .load       (load),
    .load_delay (load_delay),
    .load_drift (load_drift),
    .delay      (delay),
    .at_limit   (delay_limit)
  );

  // ---------------------------------------------------------------------------
  // Window, interpolation and gain
  // ---------------------------------------------------------------------------

  logic [LANES+2:0][ADC_BITS-1:0] taps;
  logic [MU_BITS-1:0]             fraction;
  logic                           taps_valid;
  logic signed [14:0]             interpolated [LANES];
  logic [LANES-1:0][ALN_BITS-1:0] lanes;

  sample_window u_window (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .word_valid (word_valid),
    .word_data  (word_data),
    .delay      (delay),
    .taps       (taps),
    .fraction   (fraction),
    .taps_valid (taps_valid)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    farrow u_farrow (
      .clk_core (clk_core),
      .taps     (taps[j+3:j]),
      .fraction (fraction),
      .sample   (interpolated[j])
    );

    band_gain u_gain (
      .clk_core (clk_core),
      .sample   (interpolated[j]),
      .gain     (gain),
      .result   (lanes[j])
    );
  end

  logic [ALN_BITS-1:0] sample;
  logic                sample_valid;

  band_out #(
    .VALID_STAGES (FARROW_STAGES + GAIN_STAGES)
  ) u_out (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .taps_valid    (taps_valid),
    .lanes         (lanes),
    .sample        (sample),
    .sample_valid  (sample_valid),
    .aln_valid     (aln_valid),
    .aln_data      (aln_data),
    .nbr_out_valid (nbr_out_valid),
    .nbr_out_data  (nbr_out_data)
  );

  // ---------------------------------------------------------------------------
  // Correlation
  // ---------------------------------------------------------------------------

  logic [ALN_BITS-1:0]                aligned_sample;
  logic                               aligned_valid;
  logic [CORR_LAGS-1:0][23:0]         lag_terms;
  logic [COARSE_LAGS-1:0][ALN_BITS:0] early_pilot_terms;
  logic [COARSE_LAGS-1:0][ALN_BITS:0] pilot_terms;

  nbr_corr #(
    .LAGS         (CORR_LAGS),
    .ALIGN_STAGES (ALIGN_STAGES)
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

  pilot_corr #(
    .CHIP_LAG (CHIP_LAG)
  ) u_pilot (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .cfg_pilot_start (cfg_pilot_start),
    .reload          (pilot_reload),
    .sample          (aligned_sample),
    .sample_valid    (aligned_valid),
    .early_terms     (early_pilot_terms),
    .terms           (pilot_terms)
  );

  sum_ship #(
    .LAGS (CORR_LAGS)
  ) u_ship (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .window_start (window_start),
    .window_end   (window_end),
    .coarse       (coarse),
    .pilot_terms  (pilot_terms),
    .lag_terms    (lag_terms),
    .sum_valid    (sum_valid),
    .sum_first    (sum_first),
    .sum_coarse   (sum_coarse),
    .sum_data     (sum_data)
  );

endmodule
