// =============================================================================
// corr_accum.sv : double-banked accumulator of one band's partial sums
// =============================================================================

module corr_accum
  import langur_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                sum_valid,
  input  logic                sum_first,
  input  logic                sum_coarse,
  input  logic [SUM_BITS-1:0] sum_data,
  input  logic                swap,
  input  logic [1:0]          window,
  input  logic                band_stopped,
  input  logic                band_coarse,
  input  logic                coarse_applied,
  output logic                ready,
  output logic                coarse,
  output logic                step_pending,
  output logic [7:0]          windows,
  input  logic                rd_en,
  input  logic [3:0]          rd_index,
  output logic                rd_valid,
  output logic [63:0]         rd_data
);

  localparam logic [3:0] LAST_INDEX = 4'(SUMS - 1);

  logic                in_valid;
  logic                in_first;
  logic                in_coarse;
  logic [SUM_BITS-1:0] in_data;

  logic                fill_bank;
  logic [7:0]          fill_windows;
  logic                fill_coarse;
  logic [7:0]          filter_windows;
  logic                fill_bank_now;
  logic                filter_bank_now;
  logic [7:0]          fill_windows_now;
  logic                fill_coarse_now;

  logic                start;
  logic                start_drop;
  logic                start_write;
  logic                win_open;
  logic                win_bank;
  logic                win_drop;
  logic                win_write;
  logic [3:0]          win_index;
  logic                cur_bank;
  logic                cur_drop;
  logic                cur_write;
  logic [3:0]          cur_index;
  logic                acc_read;

  logic                b_valid;
  logic                b_write;
  logic                b_bank;
  logic [3:0]          b_index;
  logic [SUM_BITS-1:0] b_data;
  logic                c_valid;
  logic                c_bank;
  logic [3:0]          c_index;
  logic [SUM_BITS-1:0] c_data;
  logic [63:0]         rdata_q;

  logic                stopped_q;
  logic                band_coarse_q;
  logic                restart_pending;
  logic                restart;
  logic [11:0]         guard;
  logic                guard_fine;
  logic                step_taken;
  logic                guard_clock;
  logic                filter_windows_clock;
  logic                window_clock;

  logic                rd_pending;
  logic [3:0]          pending_index;
  logic                request;
  logic [3:0]          request_index;
  logic                filter_busy;
  logic                serve;
  logic                served;

  logic                sram_ren;
  logic [5:0]          sram_raddr;
  logic [63:0]         sram_rdata;
  logic                sram_wen;
  logic [5:0]          sram_waddr;
  logic [63:0]         sram_wdata;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sum_valid;
    end
    in_first  <= sum_first;
    in_coarse <= sum_coarse;
    in_data   <= sum_data;
  end

  // ---------------------------------------------------------------------------
  // Stale windows
  // ---------------------------------------------------------------------------
  // From a stop of the band's FIFO until its coarse window ends, the fill
  // bank and every window that arrives belong to an old FIFO start and are
  // dropped. A coarse window still sees the coarse level high only if the
  // band has begun another one. After a coarse step is broadcast, fine
  // windows are dropped for one window and 64 cycles, because one summed at
  // the old delay would undo the step. The 64 cycles cover the load,
  // correlator and shipping latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped_q       <= 1'b0;
      band_coarse_q   <= 1'b0;
      restart_pending <= 1'b1;
    end else begin
      stopped_q     <= band_stopped;
      band_coarse_q <= band_coarse;
      if (stopped_q) begin
        restart_pending <= 1'b1;
      end else if (band_coarse_q) begin
        restart_pending <= 1'b0;
      end
    end
  end

  assign restart    = restart_pending | band_coarse_q;
  assign guard_fine = coarse_applied | (guard != 12'd0);

  clk_gate u_guard_gate (
    .clk         (clk),
    .enable      (guard_fine | !rst_n),
    .test_enable (scan_en),
    .gclk        (guard_clock)
  );

  always_ff @(posedge guard_clock) begin
    if (!rst_n) begin
      guard <= 12'd0;
    end else if (coarse_applied) begin
      guard <= (12'd256 << window) + 12'd63;
    end else begin
      guard <= guard - 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank state
  // ---------------------------------------------------------------------------
  // A window whose first sum arrives in the swap cycle already belongs to
  // the new fill bank.
  assign fill_bank_now    = fill_bank ^ swap;
  assign filter_bank_now  = ~fill_bank_now;
  assign fill_windows_now = (swap | restart | (guard_fine & ~fill_coarse)) ? 8'd0 : fill_windows;
  assign fill_coarse_now  = (swap | restart) ? 1'b0 : fill_coarse;

  assign start       = in_valid & in_first;
  assign start_drop  = restart | (~in_coarse & (fill_coarse_now | guard_fine));
  assign start_write = in_coarse | (fill_windows_now == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank    <= 1'b0;
      fill_windows <= 8'd0;
      fill_coarse  <= 1'b0;
    end else begin
      fill_bank <= fill_bank_now;
      if (start && !start_drop && in_coarse) begin
        fill_windows <= 8'd1;
        fill_coarse  <= 1'b1;
      end else if (start && !start_drop) begin
        fill_windows <= (fill_windows_now == 8'hFF) ? 8'hFF : fill_windows_now + 8'd1;
        fill_coarse  <= fill_coarse_now;
      end else begin
        fill_windows <= fill_windows_now;
        fill_coarse  <= fill_coarse_now;
      end
    end
  end

  clk_gate u_filter_windows_gate (
    .clk         (clk),
    .enable      (swap | !rst_n),
    .test_enable (scan_en),
    .gclk        (filter_windows_clock)
  );

  always_ff @(posedge filter_windows_clock) begin
    if (!rst_n) begin
      filter_windows <= 8'd0;
    end else begin
      filter_windows <= restart ? 8'd0 : fill_windows;
    end
  end

  // The fill bank counts as empty already in the first cycle of a restart,
  // so that a swap then takes nothing from an old FIFO start
  assign ready   = (fill_windows != 8'd0) & ~restart;
  assign coarse  = fill_coarse & ~restart;
  assign windows = filter_windows;

  // ---------------------------------------------------------------------------
  // Coarse step on its way
  // ---------------------------------------------------------------------------
  // From the cycle in which the fill bank keeps a coarse window until one
  // window and 64 cycles after the strobe that applies it, the band begins
  // no coarse window, so that every coarse window is summed at the delay
  // that its step moves. The filter bank holds the window being applied
  // from the swap that takes it until that strobe. A restart empties the
  // fill bank and so ends a wait for a window that no update has taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_taken   <= 1'b0;
      step_pending <= 1'b0;
    end else begin
      step_taken   <= (step_taken & ~coarse_applied) | (swap & coarse & ready);
      step_pending <= coarse | step_taken | guard_fine;
    end
  end

  // ---------------------------------------------------------------------------
  // Window in progress
  // ---------------------------------------------------------------------------
  assign cur_bank  = start ? fill_bank_now : win_bank;
  assign cur_drop  = start ? start_drop : win_drop;
  assign cur_write = start ? start_write : win_write;
  assign cur_index = start ? 4'd0 : win_index;
  assign acc_read  = in_valid & ~cur_drop;

  clk_gate u_window_gate (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (!rst_n) begin
      win_open  <= 1'b0;
      win_bank  <= 1'b0;
      win_drop  <= 1'b0;
      win_write <= 1'b0;
      win_index <= 4'd0;
    end else begin
      win_open  <= ~cur_drop & (cur_index != LAST_INDEX);
      win_bank  <= cur_bank;
      win_drop  <= cur_drop;
      win_write <= cur_write;
      win_index <= cur_index + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read-modify-write pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_valid <= acc_read;
      c_valid <= b_valid;
    end
    b_write <= cur_write;
    b_bank  <= cur_bank;
    b_index <= cur_index;
    b_data  <= in_data;
    c_bank  <= b_bank;
    c_index <= b_index;
    c_data  <= b_data;
  end

  // The old word is cleared as it is captured when the window writes
  // instead of adding, which keeps the select out of the adder path.
  always_ff @(posedge clk) begin
    rdata_q <= sram_rdata & {64{~(b_valid & b_write)}};
  end

  assign sram_wen   = c_valid;
  assign sram_waddr = {c_bank, 1'b0, c_index};
  assign sram_wdata = rdata_q + {{(64 - SUM_BITS){c_data[SUM_BITS-1]}}, c_data};

  // ---------------------------------------------------------------------------
  // Filter reads
  // ---------------------------------------------------------------------------
  // After a swap the window in flight still completes into the new filter
  // bank, so reads of that bank wait until its last write is done.
  assign filter_busy = (b_valid & (b_bank == filter_bank_now))
                     | (c_valid & (c_bank == filter_bank_now))
                     | (win_open & (win_bank == filter_bank_now));

  // A read waits while a sum is in the input stage, dropped or not, so that
  // the port select is a register.
  assign request       = rd_en | rd_pending;
  assign request_index = rd_pending ? pending_index : rd_index;
  assign serve         = request & ~in_valid & ~filter_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
      served     <= 1'b0;
      rd_valid   <= 1'b0;
    end else begin
      rd_pending <= request & ~serve;
      served     <= serve;
      rd_valid   <= served;
    end
    if (!rd_pending) begin
      pending_index <= rd_index;
    end
  end

  assign rd_data = rdata_q;

  // ---------------------------------------------------------------------------
  // Two-port SRAM
  // ---------------------------------------------------------------------------
  // Word address: bank, a spare bit and the sum index
  assign sram_ren   = in_valid | request;
  assign sram_raddr = in_valid ? {cur_bank, 1'b0, cur_index}
                               : {filter_bank_now, 1'b0, request_index};

  sram_2p_64x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (sram_ren),
    .raddr   (sram_raddr),
    .rdata   (sram_rdata),
    .wen     (sram_wen),
    .waddr   (sram_waddr),
    .wdata   (sram_wdata)
  );

endmodule
