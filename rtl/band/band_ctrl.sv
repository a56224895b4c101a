// =============================================================================
// band_ctrl.sv : band enable, hold handshake, windows and status
// =============================================================================

module band_ctrl #(
  parameter int RELOAD_CYCLES = 35
) (
  input  logic       clk_core,

  // Configuration pins
  input  logic       core_rst_n,
  input  logic       cfg_enable,
  input  logic       cfg_hold,
  input  logic [1:0] cfg_window,
  input  logic       coef_pending,

  output logic       core_reset,
  output logic       enable,

  // FIFO control
  output logic       hold,
  output logic       read_run,
  output logic       read_flush,
  input  logic       read_start,
  input  logic       hold_ack,
  input  logic       adc_in_reset,
  input  logic       adc_side_reset,
  input  logic       overflow,
  input  logic       underflow,
  input  logic       delay_limit,

  // Correlation windows
  input  logic       pilot_reload,
  output logic       window_start,
  output logic       window_end,
  output logic       coarse,
  output logic       next_coarse,

  // Status pins
  output logic       stat_hold_ack,
  output logic       stat_adc_reset,
  output logic       stat_overflow,
  output logic       stat_underflow,
  output logic       stat_coarse,
  output logic       stat_delay_limit
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic       hold_request_q;
  logic [1:0] window_size_q;
  logic       step_pending_q;

  always_ff @(posedge clk_core) begin
    core_reset <= !core_rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      enable         <= 1'b0;
      hold_request_q <= 1'b0;
      window_size_q  <= '0;
      step_pending_q <= 1'b0;
    end else begin
      enable         <= cfg_enable;
      hold_request_q <= cfg_hold;
      window_size_q  <= cfg_window;
      step_pending_q <= coef_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold handshake
  // ---------------------------------------------------------------------------

  // Bit 1 of the state code is the hold level sent to the adc side, so the
  // crossing starts at a flip-flop.
  typedef enum logic [1:0] {
    RUN       = 2'b00,
    RELEASING = 2'b01,
    STOPPING  = 2'b10,
    STOPPED   = 2'b11
  } hold_state_t;

  hold_state_t state_q;
  logic        request;
  logic        writer_stopped;

  assign request        = hold_request_q || !enable;
  assign writer_stopped = hold_ack || adc_in_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state_q <= STOPPING;
    end else begin
      case (state_q)
        RUN: begin
          if (request) begin
            state_q <= STOPPING;
          end
        end
        STOPPING: begin
          if (writer_stopped) begin
            state_q <= STOPPED;
          end
        end
        STOPPED: begin
          if (!request) begin
            state_q <= RELEASING;
          end
        end
        RELEASING: begin
          if (!hold_ack) begin
            state_q <= RUN;
          end
        end
      endcase
    end
  end

  assign hold       = state_q[1];
  assign read_flush = (state_q == STOPPING && writer_stopped) || adc_in_reset;
  assign read_run   = (state_q == RUN) && !adc_in_reset;

  // ---------------------------------------------------------------------------
  // Pilot restart
  // ---------------------------------------------------------------------------

  // A coarse window may pair words only with chips of a reload that came
  // after the last hold or core reset, since both break the common count with
  // the pilot source. The reload takes RELOAD_CYCLES to pass through the
  // correlators' chip history.
  localparam int RELOAD_BITS = $clog2(RELOAD_CYCLES + 1);

  logic [RELOAD_BITS-1:0] reload_count;
  logic                   pilot_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset || hold_request_q) begin
      reload_count <= '0;
      pilot_ready  <= 1'b0;
    end else if (pilot_reload) begin
      reload_count <= RELOAD_BITS'(RELOAD_CYCLES);
      pilot_ready  <= 1'b0;
    end else if (reload_count == RELOAD_BITS'(1)) begin
      reload_count <= '0;
      pilot_ready  <= 1'b1;
    end else if (reload_count != '0) begin
      reload_count <= reload_count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Correlation windows
  // ---------------------------------------------------------------------------

  logic [10:0] window_count;
  logic [1:0]  size_q;
  logic [2:0]  size_mask;
  logic        fifo_started;
  logic        coarse_due;
  logic        coarse_begin;

  assign size_mask    = (3'b001 << size_q) - 3'b001;
  assign window_start = (window_count == '0);
  assign window_end   = (window_count[7:0] == 8'hFF) && (window_count[10:8] == size_mask);

  always_ff @(posedge clk_core) begin
    if (core_reset || !enable || window_end) begin
      window_count <= '0;
    end else begin
      window_count <= window_count + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (window_start) begin
      size_q <= window_size_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || !enable || read_flush) begin
      fifo_started <= 1'b0;
    end else if (read_start) begin
      fifo_started <= 1'b1;
    end
  end

  // Every FIFO stop, FIFO start and pilot reload of an enabled band makes a
  // coarse window due. It begins at a window boundary once the FIFO runs, the
  // reload has passed the chip history and no earlier coarse step is still
  // on its way to the band (coef_pending), so that the filter moves the
  // delay at which the window is summed.
  assign coarse_begin = window_end && pilot_ready && !pilot_reload && !read_flush
                     && !step_pending_q
                     && (read_start || (coarse_due && fifo_started));

  always_ff @(posedge clk_core) begin
    if (core_reset || !enable || coarse_begin) begin
      coarse_due <= 1'b0;
    end else if (read_flush || read_start || pilot_reload) begin
      coarse_due <= 1'b1;
    end
  end

  // The correlators choose their terms a cycle ahead, so they read
  // next_coarse
  always_comb begin
    if (core_reset || !enable) begin
      next_coarse = 1'b0;
    end else if (window_end) begin
      next_coarse = coarse_begin;
    end else begin
      next_coarse = coarse;
    end
  end

  always_ff @(posedge clk_core) begin
    coarse <= next_coarse;
  end

  // ---------------------------------------------------------------------------
  // Status pin registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    stat_hold_ack    <= hold_ack;
    stat_adc_reset   <= adc_side_reset;
    stat_overflow    <= overflow;
    stat_underflow   <= underflow;
    stat_coarse      <= coarse || coarse_due;
    stat_delay_limit <= delay_limit;
  end

endmodule
