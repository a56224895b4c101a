// =============================================================================
// fp32_fma.sv : pipelined FP32 fused multiply-add
// =============================================================================

module fp32_fma (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ---------------------------------------------------------------------------
  // Stage 0: operand registers
  // ---------------------------------------------------------------------------
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;
  logic        operand_clock;

  clk_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    a_q <= a;
    b_q <= b;
    c_q <= c;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: unpack, exponents, partial products
  // ---------------------------------------------------------------------------
  logic [7:0]  a_exp_field;
  logic [7:0]  b_exp_field;
  logic [7:0]  c_exp_field;
  logic [23:0] a_sig;
  logic [23:0] b_sig;
  logic [23:0] c_sig;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [7:0]  c_exp;
  logic        a_max;
  logic        b_max;
  logic        c_max;
  logic        a_zero;
  logic        b_zero;
  logic        product_sign;
  logic        product_inf;
  logic        invalid;
  logic        any_nan;
  logic [8:0]  exp_sum;
  logic signed [10:0] shift_signed;
  logic        collapse;
  logic [6:0]  shift;
  logic [8:0]  top_exp;

  assign a_exp_field = a_q[30:23];
  assign b_exp_field = b_q[30:23];
  assign c_exp_field = c_q[30:23];

  // Subnormals take exponent 1 and no hidden bit
  assign a_sig = {|a_exp_field, a_q[22:0]};
  assign b_sig = {|b_exp_field, b_q[22:0]};
  assign c_sig = {|c_exp_field, c_q[22:0]};
  assign a_exp = {a_exp_field[7:1], a_exp_field[0] | ~|a_exp_field};
  assign b_exp = {b_exp_field[7:1], b_exp_field[0] | ~|b_exp_field};
  assign c_exp = {c_exp_field[7:1], c_exp_field[0] | ~|c_exp_field};

  // Special operands
  assign a_max   = &a_exp_field;
  assign b_max   = &b_exp_field;
  assign c_max   = &c_exp_field;
  assign a_zero  = ~|a_q[30:0];
  assign b_zero  = ~|b_q[30:0];
  assign any_nan = (a_max & |a_q[22:0]) | (b_max & |b_q[22:0]) | (c_max & |c_q[22:0]);
  assign product_sign = a_q[31] ^ b_q[31];
  assign product_inf  = (a_max | b_max) & ~any_nan;
  assign invalid = any_nan
                 | (a_max & b_zero)
                 | (b_max & a_zero)
                 | (product_inf & c_max & (product_sign ^ c_q[31]));

  // The addend starts with its LSB at window bit 55 and moves right by
  // exp_sum - c_exp - 99. A negative shift means that the product lies far
  // below the addend's LSB and only counts as a sticky bit. A zero product
  // takes the addend's frame too, since its exponent means nothing.
  assign exp_sum      = {1'b0, a_exp} + {1'b0, b_exp};
  assign shift_signed = $signed({2'b00, exp_sum}) - $signed({3'b000, c_exp}) - 11'sd99;
  assign collapse     = shift_signed[10] | a_zero | b_zero;
  assign shift        = ((shift_signed > 11'sd78) ? 7'd78 : shift_signed[6:0]) & {7{~collapse}};
  assign top_exp      = collapse ? {1'b0, c_exp} : exp_sum - 9'd99;

  logic [31:0]  partial_low;
  logic [31:0]  partial_mid;
  logic [31:0]  partial_high;
  logic [101:0] c_shifted;
  logic [78:0]  c_window;

  assign partial_low  = a_sig * b_sig[7:0];
  assign partial_mid  = a_sig * b_sig[15:8];
  assign partial_high = a_sig * b_sig[23:16];
  assign c_shifted    = {c_sig, 78'd0} >> shift;

  // Window bit 0 is a sticky bit below every kept position
  assign c_window = {c_shifted[101:24], |c_shifted[23:0]};

  logic [31:0] partial_low_q;
  logic [31:0] partial_mid_q;
  logic [31:0] partial_high_q;
  logic [78:0] c_window_q1;
  logic        collapse_q1;
  logic        product_nonzero_q1;
  logic [8:0]  top_exp_q1;
  logic        product_sign_q1;
  logic        c_sign_q1;
  logic        invalid_q1;
  logic        inf_q1;
  logic        inf_sign_q1;

  always_ff @(posedge clk) begin
    partial_low_q      <= partial_low;
    partial_mid_q      <= partial_mid;
    partial_high_q     <= partial_high;
    c_window_q1        <= c_window;
    collapse_q1        <= collapse;
    product_nonzero_q1 <= ~a_zero & ~b_zero;
    top_exp_q1         <= top_exp;
    product_sign_q1    <= product_sign;
    c_sign_q1          <= c_q[31];
    invalid_q1         <= invalid;
    inf_q1             <= (product_inf | c_max) & ~invalid;
    inf_sign_q1        <= (product_inf & product_sign) | (~product_inf & c_q[31]);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: product, and the product's complement for a subtraction
  // ---------------------------------------------------------------------------
  logic [47:0] product;
  logic [78:0] p_window;
  logic        subtract;

  assign product  = {16'd0, partial_low_q} + {8'd0, partial_mid_q, 8'd0} + {partial_high_q, 16'd0};
  assign p_window = collapse_q1 ? {78'd0, product_nonzero_q1} : {27'd0, product, 4'd0};
  assign subtract = product_sign_q1 ^ c_sign_q1;

  logic [78:0] c_window_q;
  logic [78:0] p_window_q;
  logic [78:0] p_addend_q;
  logic        subtract_q2;
  logic [8:0]  top_exp_q2;
  logic        product_sign_q2;
  logic        c_sign_q2;
  logic        invalid_q2;
  logic        inf_q2;
  logic        inf_sign_q2;

  always_ff @(posedge clk) begin
    c_window_q      <= c_window_q1;
    p_window_q      <= p_window;
    p_addend_q      <= p_window ^ {79{subtract}};
    subtract_q2     <= subtract;
    top_exp_q2      <= top_exp_q1;
    product_sign_q2 <= product_sign_q1;
    c_sign_q2       <= c_sign_q1;
    invalid_q2      <= invalid_q1;
    inf_q2          <= inf_q1;
    inf_sign_q2     <= inf_sign_q1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: add or subtract in both orders
  // ---------------------------------------------------------------------------
  logic [79:0] sum_forward;
  logic [78:0] sum_reverse;

  // The addend was complemented for a subtraction, so both sums are plain adds
  assign sum_forward = {1'b0, c_window_q} + {subtract_q2, p_addend_q} + {79'd0, subtract_q2};
  assign sum_reverse = p_window_q + ~c_window_q + 79'd1;

  logic [79:0] sum_forward_q;
  logic [78:0] sum_reverse_q;
  logic        subtract_q;
  logic [8:0]  top_exp_q3;
  logic        product_sign_q3;
  logic        c_sign_q3;
  logic        invalid_q3;
  logic        inf_q3;
  logic        inf_sign_q3;

  always_ff @(posedge clk) begin
    sum_forward_q   <= sum_forward;
    sum_reverse_q   <= sum_reverse;
    subtract_q      <= subtract_q2;
    top_exp_q3      <= top_exp_q2;
    product_sign_q3 <= product_sign_q2;
    c_sign_q3       <= c_sign_q2;
    invalid_q3      <= invalid_q2;
    inf_q3          <= inf_q2;
    inf_sign_q3     <= inf_sign_q2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: magnitude, sign and leading zeros
  // ---------------------------------------------------------------------------
  logic        negative;
  logic [78:0] magnitude;
  logic        sign;
  logic [6:0]  leading_zeros;

  assign negative  = subtract_q & sum_forward_q[79];
  assign magnitude = negative ? sum_reverse_q : sum_forward_q[78:0];

  // An exact zero is +0 unless both addends were -0
  assign sign = (|magnitude) ? (negative ? product_sign_q3 : c_sign_q3)
                             : ~subtract_q & c_sign_q3;

  always_comb begin
    leading_zeros = 7'd79;
    for (int i = 0; i < 79; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 7'(78 - i);
      end
    end
  end

  logic [78:0] magnitude_q;
  logic [6:0]  leading_zeros_q;
  logic [8:0]  top_exp_q4;
  logic [8:0]  shift_limit_q4;
  logic        sign_q4;
  logic        invalid_q4;
  logic        inf_q4;
  logic        inf_sign_q4;

  always_ff @(posedge clk) begin
    magnitude_q     <= magnitude;
    leading_zeros_q <= leading_zeros;
    top_exp_q4      <= top_exp_q3;
    shift_limit_q4  <= top_exp_q3 - 9'd1;
    sign_q4         <= sign;
    invalid_q4      <= invalid_q3;
    inf_q4          <= inf_q3;
    inf_sign_q4     <= inf_sign_q3;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: normalize, stopping at the subnormal exponent
  // ---------------------------------------------------------------------------
  logic        at_limit;
  logic [6:0]  norm_shift;
  logic [78:0] normalized;
  logic [8:0]  exponent;

  // The limit is top_exp - 1, taken a stage early. Stopping there always
  // leaves exponent 1.
  assign at_limit   = {2'b00, leading_zeros_q} > shift_limit_q4;
  assign norm_shift = at_limit ? shift_limit_q4[6:0] : leading_zeros_q;
  assign normalized = magnitude_q << norm_shift;
  assign exponent   = at_limit ? 9'd1 : top_exp_q4 - {2'b00, leading_zeros_q};

  logic [23:0] significand_q;
  logic        guard_q;
  logic        sticky_q;
  logic [8:0]  exponent_q;
  logic        sign_q5;
  logic        invalid_q5;
  logic        inf_q5;
  logic        inf_sign_q5;

  always_ff @(posedge clk) begin
    significand_q <= normalized[78:55];
    guard_q       <= normalized[54];
    sticky_q      <= |normalized[53:0];
    exponent_q    <= exponent;
    sign_q5       <= sign_q4;
    invalid_q5    <= invalid_q4;
    inf_q5        <= inf_q4;
    inf_sign_q5   <= inf_sign_q4;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: round to nearest even and pack
  // ---------------------------------------------------------------------------
  logic        round_up;
  logic [7:0]  exp_field;
  logic [30:0] rounded;
  logic        overflow;
  logic        special;
  logic [31:0] finite;
  logic [31:0] packed_result;

  // A carry out of the fraction moves a subnormal to the smallest normal
  // and a full significand to the next binade, up to infinity.
  assign round_up  = guard_q & (sticky_q | significand_q[0]);
  assign exp_field = exponent_q[7:0] & {8{significand_q[23]}};
  assign rounded   = {exp_field, significand_q[22:0]} + {30'd0, round_up};
  assign overflow  = significand_q[23] & (exponent_q >= 9'd255);
  assign special   = invalid_q5 | inf_q5 | overflow;
  assign finite    = {sign_q5, rounded};

  assign packed_result = ({32{invalid_q5}} & QUIET_NAN)
                       | ({32{inf_q5 & ~invalid_q5}} & {inf_sign_q5, 31'h7F80_0000})
                       | ({32{overflow & ~inf_q5 & ~invalid_q5}} & {sign_q5, 31'h7F80_0000})
                       | ({32{~special}} & finite);

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
