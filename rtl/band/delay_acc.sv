// =============================================================================
// delay_acc.sv : delay accumulator with drift and clamp
// =============================================================================

module delay_acc
  import langur_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  run,
  input  logic                  load,
  input  logic [DELAY_BITS-1:0] load_delay,
  input  logic [DRIFT_BITS-1:0] load_drift,
  output logic [DELAY_BITS-1:0] delay,
  output logic                  at_limit
);

  // The drift step is split in two. The low 16 bits take the drift, and the
  // high 13 bits move by the carry or borrow, choosing between copies made in
  // parallel, so that the clamp is decided without a 29-bit carry chain.
  localparam int LOW  = 16;
  localparam int HIGH = DELAY_BITS - LOW;
  localparam logic [HIGH-1:0] TOP = DELAY_MAX[DELAY_BITS-1:LOW];

  logic signed [DRIFT_BITS-1:0] drift_q;
  logic signed [LOW+1:0]        low_sum;
  logic [HIGH-1:0]              high;
  logic [HIGH-1:0]              stepped_high;
  logic                         low_zero;
  logic                         below;
  logic                         above;
  logic [DELAY_BITS-1:0]        stepped_clamped;
  logic [DELAY_BITS-1:0]        loaded_clamped;
  logic                         drift_clock;

  // Drift
  clk_gate u_drift_gate (
    .clk         (clk_core),
    .enable      (load || core_reset),
    .test_enable (scan_en),
    .gclk        (drift_clock)
  );

  always_ff @(posedge drift_clock) begin
    if (core_reset) begin
      drift_q <= '0;
    end else begin
      drift_q <= load_drift;
    end
  end

  assign high     = delay[DELAY_BITS-1:LOW];
  assign low_sum  = $signed({2'b00, delay[LOW-1:0]}) + (LOW+2)'(drift_q);
  assign low_zero = (low_sum[LOW-1:0] == '0);

  // Borrow, carry or neither, with the range 0 .. 16.0 samples
  always_comb begin
    if (low_sum[LOW+1]) begin
      stepped_high = high - 1'b1;
      below        = (high == '0);
      above        = 1'b0;
    end else if (low_sum[LOW]) begin
      stepped_high = high + 1'b1;
      below        = 1'b0;
      above        = (high == TOP) || (high == TOP - 1'b1 && !low_zero);
    end else begin
      stepped_high = high;
      below        = 1'b0;
      above        = (high == TOP) && !low_zero;
    end
  end

  always_comb begin
    if (below) begin
      stepped_clamped = '0;
    end else if (above) begin
      stepped_clamped = DELAY_MAX;
    end else begin
      stepped_clamped = {stepped_high, low_sum[LOW-1:0]};
    end
  end

  assign loaded_clamped = (load_delay > DELAY_MAX) ? DELAY_MAX : load_delay;

  // A load wins over the drift step of the same cycle
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      delay <= DELAY_RESET;
    end else if (load) begin
      delay <= loaded_clamped;
    end else if (run) begin
      delay <= stepped_clamped;
    end
  end

  assign at_limit = (delay == '0) || (delay == DELAY_MAX);

endmodule
