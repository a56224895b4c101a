// =============================================================================
// corr_accum_13_proof.sv : band status into the accumulator against mutant 13
// =============================================================================

module corr_accum_13_proof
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
  input  logic [COARSE_LAGS-1:0][ALN_BITS:0] pilot_terms,
  input  logic [CORR_LAGS-1:0][23:0]         lag_terms,
  input  logic                               swap,
  input  logic [1:0]                         window,
  input  logic                               coarse_applied,
  input  logic                               rd_en,
  input  logic [3:0]                         rd_index,
  input  logic [63:0]                        sram_word
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Every register starts at an arbitrary value. The core reset pin is low in
  // the first cycle and free after it, and reaches the band and the
  // accumulators through the reset synchronizer, as in the top.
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

  // Cycles since the accumulators left reset
  logic [5:0] released;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      released <= 6'd0;
    end else if (released != 6'd63) begin
      released <= released + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Band control and sum shipping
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
    .pilot_terms  (pilot_terms),
    .lag_terms    (lag_terms),
    .sum_valid    (sum_valid),
    .sum_first    (sum_first),
    .sum_coarse   (sum_coarse),
    .sum_data     (sum_data)
  );

  // ---------------------------------------------------------------------------
  // Writer answer
  // ---------------------------------------------------------------------------
  // The hold level crosses to the adc side through a two-stage synchronizer,
  // is registered there and comes back through another, which takes at most
  // 7 core cycles with both clocks at one rate and 9 with the adc clock at
  // the reduced rate under a full-rate core. The writer is assumed to answer
  // within 16 cycles of hold with its adc side out of reset.
  localparam logic [4:0] HOLD_LIMIT = 5'd16;

  logic [4:0] held = 5'd0;

  always_ff @(posedge clk_core) begin
    if (!hold || adc_in_reset) begin
      held <= 5'd0;
    end else if (held != HOLD_LIMIT) begin
      held <= held + 5'd1;
    end
  end

  always_comb begin
    if (held == HOLD_LIMIT) begin
      assume (hold_ack);
    end
  end

  // Status as the top routes it
  logic band_stopped;
  logic band_coarse;

  assign band_stopped = status[0] | status[1];
  assign band_coarse  = status[4];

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

  // ---------------------------------------------------------------------------
  // Lemmas
  // ---------------------------------------------------------------------------
  // The restart flags differ only from a reset until the band first reports
  // its FIFO stopped. The band holds from its reset on and the writer answers
  // within HOLD_LIMIT cycles, so the flags agree again by the cycle
  // HOLD_LIMIT + 2 after the reset ends, long before the first window ends.
  // Until then no sum arrives and the fill bank stays empty, and every other
  // register agrees.
  logic differ;

  assign differ = u_ref.restart_pending & ~u_mut.restart_pending;

  always_comb begin
    if (settled) begin
      assert (!u_mut.restart_pending || u_ref.restart_pending);
      if (differ) begin
        assert (!u_ref.in_valid);
        assert (u_ref.fill_windows == 8'd0);
        assert (!u_ref.fill_coarse);
      end
      if (differ && core_reset_n) begin
        assert (released <= 6'(HOLD_LIMIT) + 6'd1);
        assert (u_ctrl.window_count <= 11'(released));
        assert (u_ship.remaining == 4'd0);
        assert (!sum_valid);
      end
    end
  end

  always_comb begin
    if (settled) begin
      assert (u_ref.win_open == u_mut.win_open);
      assert (u_ref.in_valid == u_mut.in_valid);
      assert (u_ref.in_first == u_mut.in_first);
      assert (u_ref.in_coarse == u_mut.in_coarse);
      assert (u_ref.in_data == u_mut.in_data);
      assert (u_ref.fill_bank == u_mut.fill_bank);
      assert (u_ref.fill_windows == u_mut.fill_windows);
      assert (u_ref.fill_coarse == u_mut.fill_coarse);
      assert (u_ref.filter_windows == u_mut.filter_windows);
      assert (u_ref.win_bank == u_mut.win_bank);
      assert (u_ref.win_drop == u_mut.win_drop);
      assert (u_ref.win_write == u_mut.win_write);
      assert (u_ref.win_index == u_mut.win_index);
      assert (u_ref.b_valid == u_mut.b_valid);
      assert (u_ref.b_write == u_mut.b_write);
      assert (u_ref.b_bank == u_mut.b_bank);
      assert (u_ref.b_index == u_mut.b_index);
      assert (u_ref.b_data == u_mut.b_data);
      assert (u_ref.c_valid == u_mut.c_valid);
      assert (u_ref.c_bank == u_mut.c_bank);
      assert (u_ref.c_index == u_mut.c_index);
      assert (u_ref.c_data == u_mut.c_data);
      assert (u_ref.rdata_q == u_mut.rdata_q);
      assert (u_ref.stopped_q == u_mut.stopped_q);
      assert (u_ref.band_coarse_q == u_mut.band_coarse_q);
      assert (u_ref.guard == u_mut.guard);
      assert (u_ref.step_taken == u_mut.step_taken);
      assert (u_ref.rd_pending == u_mut.rd_pending);
      assert (u_ref.pending_index == u_mut.pending_index);
      assert (u_ref.served == u_mut.served);
    end
  end

endmodule

// Both register files read the free word sram_word of the harness. A read
// returns the same word in both copies, which holds while their pins agree.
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

  assign rdata_out = corr_accum_13_proof.sram_word;

endmodule
