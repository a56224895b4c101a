// =============================================================================
// rate_ctrl.sv : rate switch sequence for the core clock
// =============================================================================

module rate_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       power_rst_n,
  input  logic       rate_request,
  input  logic [7:0] settle,
  input  logic [3:0] hold_ack,
  input  logic [3:0] adc_reset,
  input  logic       fast_on,
  input  logic       slow_on,
  output logic       select_fast,
  output logic       adc_rate,
  output logic       band_hold,
  output logic       rate_current,
  output logic       switching
);

  // An acknowledge left over from the previous hold must not count, so the
  // acknowledges are read only after a wait that covers the round trip
  // through both synchronizers.
  localparam logic [7:0] ACK_WAIT = 8'd15;

  typedef enum logic [2:0] {
    CHECK,
    RUN,
    HOLD,
    WAIT_MUX,
    SETTLE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] count;
  logic       target;
  logic       fast_seen;
  logic       slow_seen;
  logic       start;
  logic       acks_done;
  logic       mux_done;
  logic       settle_done;
  logic       hold_entry;
  logic       ack_counting;
  logic       settle_counting;
  logic       count_clock;

  // ---------------------------------------------------------------------------
  // Mux report
  // ---------------------------------------------------------------------------
  sync_2ff u_fast_sync (
    .clk (clk),
    .d   (fast_on),
    .q   (fast_seen)
  );

  sync_2ff u_slow_sync (
    .clk (clk),
    .d   (slow_on),
    .q   (slow_seen)
  );

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      rate_current <= 1'b1;
    end else if (fast_seen != slow_seen) begin
      rate_current <= fast_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  assign start       = rate_request != rate_current;
  assign acks_done   = (count == ACK_WAIT) && ((hold_ack | adc_reset) == 4'hF);
  assign mux_done    = rate_current == target;
  assign settle_done = count == 8'd0;

  assign hold_entry      = (state != HOLD) && (state_next == HOLD);
  assign ack_counting    = (state == HOLD) && (count != ACK_WAIT);
  assign settle_counting = (state == SETTLE) && !settle_done;

  always_comb begin
    state_next = state;
    case (state)
      CHECK:    state_next = (switching || start) ? HOLD : RUN;
      RUN:      state_next = start ? HOLD : RUN;
      HOLD:     state_next = acks_done ? WAIT_MUX : HOLD;
      WAIT_MUX: state_next = mux_done ? SETTLE : WAIT_MUX;
      default:  state_next = settle_done ? RUN : SETTLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= CHECK;
      band_hold <= 1'b1;
      target    <= 1'b1;
    end else begin
      state     <= state_next;
      band_hold <= state_next != RUN;
      if (hold_entry) begin
        target <= rate_request;
      end
    end
  end

  clk_gate u_count_gate (
    .clk         (clk),
    .enable      (hold_entry | ack_counting | (state == WAIT_MUX) | settle_counting | !rst_n),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (hold_entry) begin
      count <= 8'd0;
    end else if (ack_counting) begin
      count <= count + 8'd1;
    end else if (state == WAIT_MUX) begin
      count <= settle;
    end else begin
      count <= count - 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Rate outputs, power-up reset only
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      select_fast <= 1'b1;
      adc_rate    <= 1'b1;
      switching   <= 1'b0;
    end else if (rst_n) begin
      if (state != HOLD && state_next == HOLD) begin
        switching <= 1'b1;
      end
      if (state == HOLD && acks_done) begin
        select_fast <= target;
        adc_rate    <= target;
      end
      if (state == SETTLE && settle_done) begin
        switching <= 1'b0;
      end
    end
  end

endmodule
