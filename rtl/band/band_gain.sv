// =============================================================================
// band_gain.sv : gain, rounding and saturation, one lane
// =============================================================================

module band_gain
  import langur_pkg::*;
(
  input  logic                       clk_core,
  input  logic signed [14:0]         sample,
  input  logic [GAIN_BITS-1:0]       gain,
  output logic signed [ALN_BITS-1:0] result
);

  // The product with its rounding constant fits in 31 bits, and the 17 bits
  // above the 14 dropped ones hold the scaled sample before saturation.
  localparam int DROP   = 14;
  localparam int SCALED = 17;
  localparam int WIDE   = DROP + SCALED;

  // Each lane registers its own copy of the gain, to keep the fan-out of the
  // partial products local.
  logic [GAIN_BITS-1:0] gain_q;

  always_ff @(posedge clk_core) begin
    gain_q <= gain;
  end

  // Stage 1: partial products, compressed
  logic [WIDE-1:0]   product_sum;
  logic [WIDE-1:0]   product_carry;
  logic [DROP:0]     low;
  logic [SCALED-1:0] sum_q;
  logic [SCALED-1:0] carry_q;
  logic              low_q;

  csa_multiplier #(
    .A_BITS (15),
    .B_BITS (GAIN_BITS),
    .WIDTH  (WIDE)
  ) u_product (
    .a      (sample),
    .b      (gain_q),
    .addend (WIDE'(8192)),
    .sum    (product_sum),
    .carry  (product_carry)
  );

  assign low = (DROP+1)'(product_sum[DROP-1:0]) + (DROP+1)'(product_carry[DROP-1:0]);

  always_ff @(posedge clk_core) begin
    sum_q   <= product_sum[WIDE-1:DROP];
    carry_q <= product_carry[WIDE-1:DROP];
    low_q   <= low[DROP];
  end

  // Stage 2: final add and saturation
  logic signed [SCALED-1:0] scaled;

  assign scaled = sum_q + carry_q + SCALED'(low_q);

  always_ff @(posedge clk_core) begin
    if (scaled > SCALED'(2047)) begin
      result <= 12'sd2047;
    end else if (scaled < -SCALED'(2048)) begin
      result <= -12'sd2048;
    end else begin
      result <= ALN_BITS'(scaled);
    end
  end

endmodule
