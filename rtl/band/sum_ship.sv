// =============================================================================
// sum_ship.sv : window sums and their shipping to the top
// =============================================================================

module sum_ship
  import langur_pkg::*;
#(
  parameter int LAGS = 8
) (
  input  logic                               clk_core,
  input  logic                               core_reset,
  input  logic                               scan_en,

  input  logic                               window_start,
  input  logic                               window_end,
  input  logic                               coarse,
  input  logic [COARSE_LAGS-1:0][ALN_BITS:0] pilot_terms,
  input  logic [LAGS-1:0][23:0]              lag_terms,

  output logic                               sum_valid,
  output logic                               sum_first,
  output logic                               sum_coarse,
  output logic [SUM_BITS-1:0]                sum_data
);

  // A window sums at most 2048 products of magnitude 2^22 or less, so 35
  // bits hold every sum. The pins carry them sign-extended to 40 bits. Each
  // sum is kept as two halves with the carry between them registered, so that
  // the loop holds an 18-bit add only.
  localparam int ACC_BITS = 35;
  localparam int LOW      = 18;
  localparam int HIGH     = ACC_BITS - LOW;
  localparam int COUNT    = LAGS + 3;

  logic [ACC_BITS-1:0] terms      [COUNT];
  logic [LOW-1:0]      low_q      [COUNT];
  logic [HIGH-1:0]     high_q     [COUNT];
  logic [COUNT-1:0]    carry_q;
  logic [LOW:0]        low_next   [COUNT];
  logic [HIGH-1:0]     high_next  [COUNT];
  logic [LOW-1:0]      bank_low   [COUNT];
  logic [HIGH-1:0]     bank_high  [COUNT];
  logic [COUNT-1:0]    bank_carry;

  // Early, on time and late, then the lags
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      terms[i] = ACC_BITS'($signed(pilot_terms[i+1]));
    end
    for (int k = 0; k < LAGS; k++) begin
      terms[3+k] = ACC_BITS'($signed(lag_terms[k]));
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      low_next[i]  = (LOW+1)'(low_q[i]) + (LOW+1)'(terms[i][LOW-1:0]);
      high_next[i] = high_q[i] + terms[i][ACC_BITS-1:LOW] + HIGH'(carry_q[i]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < COUNT; i++) begin
      if (window_start) begin
        low_q[i]   <= terms[i][LOW-1:0];
        high_q[i]  <= terms[i][ACC_BITS-1:LOW];
        carry_q[i] <= 1'b0;
      end else begin
        low_q[i]   <= low_next[i][LOW-1:0];
        high_q[i]  <= high_next[i];
        carry_q[i] <= low_next[i][LOW];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shipping
  // ---------------------------------------------------------------------------

  logic [3:0] remaining;
  logic       shipping;
  logic       bank_coarse;
  logic       bank_clock;

  assign shipping = (remaining != '0);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      remaining <= '0;
    end else if (window_end) begin
      remaining <= 4'(COUNT);
    end else if (shipping) begin
      remaining <= remaining - 1'b1;
    end
  end

  clk_gate u_bank_gate (
    .clk         (clk_core),
    .enable      (window_end || shipping),
    .test_enable (scan_en),
    .gclk        (bank_clock)
  );

  // Final sums, then one place a cycle toward the output
  always_ff @(posedge bank_clock) begin
    if (window_end) begin
      for (int i = 0; i < COUNT; i++) begin
        bank_low[i]   <= low_next[i][LOW-1:0];
        bank_high[i]  <= high_next[i];
        bank_carry[i] <= low_next[i][LOW];
      end
      bank_coarse <= coarse;
    end else begin
      for (int i = 0; i < COUNT - 1; i++) begin
        bank_low[i]   <= bank_low[i+1];
        bank_high[i]  <= bank_high[i+1];
        bank_carry[i] <= bank_carry[i+1];
      end
    end
  end

  // Pin registers
  logic signed [ACC_BITS-1:0] shipped;

  assign shipped = {bank_high[0] + HIGH'(bank_carry[0]), bank_low[0]};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sum_valid  <= 1'b0;
      sum_first  <= 1'b0;
      sum_coarse <= 1'b0;
    end else begin
      sum_valid  <= shipping;
      sum_first  <= (remaining == 4'(COUNT));
      sum_coarse <= shipping && bank_coarse;
    end
  end

  always_ff @(posedge clk_core) begin
    sum_data <= SUM_BITS'(shipped);
  end

endmodule
