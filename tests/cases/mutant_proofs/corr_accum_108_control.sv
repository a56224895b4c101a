// =============================================================================
// corr_accum_108_control.sv : mutant 108 with one-cycle resets
// =============================================================================

module corr_accum_108_control
  import langur_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               core_rst_n,
  input  logic                               swap,
  input  logic [1:0]                         window,
  input  logic                               band_stopped,
  input  logic                               band_coarse,
  input  logic                               coarse_applied,
  input  logic                               rd_en,
  input  logic [3:0]                         rd_index
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Every register starts at an arbitrary value. The core reset is low in the
  // first two cycles and free after them. It bypasses the reset synchronizer,
  // so a later reset may last a single cycle.
  logic [3:0] age = 4'd0;
  logic       settled;

  always_ff @(posedge clk_core) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  assign settled = (age >= 4'd10);

  logic core_reset_n;

  assign core_reset_n = core_rst_n && (age >= 4'd2);

  // ---------------------------------------------------------------------------
  // Band control and sum shipping
  // ---------------------------------------------------------------------------
  // The band runs with the shortest window and ships zero sums, and the
  // register files read zeros, which keeps the search short. The accumulator
  // inputs from the top stay free.
  logic [63:0] sram_word;

  assign sram_word = '0;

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

  logic                sum_valid;
  logic                sum_first;
  logic                sum_coarse;
  logic [SUM_BITS-1:0] sum_data;

  sum_ship #(
    .LAGS (CORR_LAGS)
  ) u_ship (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .scan_en      (1'b0),
    .window_start (window_start),
    .window_end   (window_end),
    .coarse       (coarse),
    .pilot_terms  ('0),
    .lag_terms    ('0),
    .sum_valid    (sum_valid),
    .sum_first    (sum_first),
    .sum_coarse   (sum_coarse),
    .sum_data     (sum_data)
  );

  // ---------------------------------------------------------------------------
  // Real and mutated accumulators
  // ---------------------------------------------------------------------------
  logic        ready      [2];
  logic        acc_coarse [2];
  logic        step_pending [2];
  logic [7:0]  windows    [2];
  logic        rd_valid   [2];
  logic [63:0] rd_data    [2];

  corr_accum u_ref (
    .clk            (clk_core),
    .scan_en        (1'b0),
    .rst_n          (core_reset_n),
    .sum_valid      (sum_valid),
    .sum_first      (sum_first),
    .sum_coarse     (sum_coarse),
    .sum_data       (sum_data),
    .swap           (swap),
    .window         (window),
    .band_stopped   (band_stopped),
    .band_coarse    (band_coarse),
    .coarse_applied (coarse_applied),
    .ready          (ready[0]),
    .coarse         (acc_coarse[0]),
    .step_pending   (step_pending[0]),
    .windows        (windows[0]),
    .rd_en          (rd_en),
    .rd_index       (rd_index),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0])
  );

  corr_accum_mut u_mut (
    .clk            (clk_core),
    .scan_en        (1'b0),
    .rst_n          (core_reset_n),
    .sum_valid      (sum_valid),
    .sum_first      (sum_first),
    .sum_coarse     (sum_coarse),
    .sum_data       (sum_data),
    .swap           (swap),
    .window         (window),
    .band_stopped   (band_stopped),
    .band_coarse    (band_coarse),
    .coarse_applied (coarse_applied),
    .ready          (ready[1]),
    .coarse         (acc_coarse[1]),
    .step_pending   (step_pending[1]),
    .windows        (windows[1]),
    .rd_en          (rd_en),
    .rd_index       (rd_index),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1])
  );

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  always_comb begin
    if (settled) begin
      assert (ready[0] == ready[1]);
      assert (acc_coarse[0] == acc_coarse[1]);
      assert (step_pending[0] == step_pending[1]);
      assert (windows[0] == windows[1]);
      assert (rd_valid[0] == rd_valid[1]);
      assert (rd_data[0] == rd_data[1]);
      assert (u_ref.sram_ren == u_mut.sram_ren);
      assert (u_ref.sram_raddr == u_mut.sram_raddr);
      assert (u_ref.sram_wen == u_mut.sram_wen);
      assert (u_ref.sram_waddr == u_mut.sram_waddr);
      assert (u_ref.sram_wdata == u_mut.sram_wdata);
    end
  end

endmodule

// Both register files read the word sram_word of the harness
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  assign rdata_out = corr_accum_108_control.sram_word;

endmodule
