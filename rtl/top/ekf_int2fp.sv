// =============================================================================
// ekf_int2fp.sv : signed integer to FP32, round to nearest even
// =============================================================================

module ekf_int2fp (
  input  logic               clk,
  input  logic signed [66:0] value,
  output logic [31:0]        result
);

  // ---------------------------------------------------------------------------
  // Stage 1: sign and magnitude
  // ---------------------------------------------------------------------------
  logic        sign_q1;
  logic [66:0] magnitude_q1;

  always_ff @(posedge clk) begin
    sign_q1      <= value[66];
    magnitude_q1 <= value[66] ? 67'(-value) : 67'(value);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: leading zeros
  // ---------------------------------------------------------------------------
  logic [6:0]  leading_zeros;
  logic        sign_q2;
  logic [66:0] magnitude_q2;
  logic [6:0]  leading_zeros_q2;

  always_comb begin
    leading_zeros = 7'd67;
    for (int i = 0; i < 67; i++) begin
      if (magnitude_q1[i]) begin
        leading_zeros = 7'(66 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    sign_q2          <= sign_q1;
    magnitude_q2     <= magnitude_q1;
    leading_zeros_q2 <= leading_zeros;
  end

  // ---------------------------------------------------------------------------
  // Stages 3 and 4: normalize in two shifts
  // ---------------------------------------------------------------------------
  logic        sign_q3;
  logic [66:0] coarse_q3;
  logic [2:0]  fine_shift_q3;
  logic [7:0]  exponent_q3;

  always_ff @(posedge clk) begin
    sign_q3       <= sign_q2;
    coarse_q3     <= magnitude_q2 << {leading_zeros_q2[6:3], 3'b000};
    fine_shift_q3 <= leading_zeros_q2[2:0];
    exponent_q3   <= 8'd193 - {1'b0, leading_zeros_q2};
  end

  logic [66:0] normalized;
  logic        sign_q4;
  logic [66:0] normalized_q4;
  logic [7:0]  exponent_q4;

  assign normalized = coarse_q3 << fine_shift_q3;

  always_ff @(posedge clk) begin
    sign_q4       <= sign_q3;
    normalized_q4 <= normalized;
    exponent_q4   <= exponent_q3;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: round and pack
  // ---------------------------------------------------------------------------
  logic        nonzero;
  logic        round_up;
  logic [30:0] rounded;

  assign nonzero  = normalized_q4[66];
  assign round_up = normalized_q4[42] & ((|normalized_q4[41:0]) | normalized_q4[43]);
  assign rounded  = {exponent_q4, normalized_q4[65:43]} + {30'd0, round_up};

  always_ff @(posedge clk) begin
    result <= {sign_q4 & nonzero, rounded & {31{nonzero}}};
  end

endmodule
