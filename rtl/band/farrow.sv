// =============================================================================
// farrow.sv : cubic Lagrange Farrow interpolator, one lane
// =============================================================================

module farrow
  import langur_pkg::*;
(
  input  logic                     clk_core,
  input  logic [3:0][ADC_BITS-1:0] taps,
  input  logic [MU_BITS-1:0]       fraction,
  output logic signed [14:0]       sample
);

  // Each Horner step takes two stages. The first compresses the partial
  // products of x * mu and the sub-filter term to carry-save form and keeps
  // only the carry out of the 12 bits that the shift drops. The second adds.
  localparam int DROP    = MU_BITS;
  localparam int T_BITS  = 15;
  localparam int V_BITS  = 16;
  localparam int T_WIDE  = DROP + T_BITS;
  localparam int V_WIDE  = DROP + V_BITS;

  logic signed [ADC_BITS-1:0] a;
  logic signed [ADC_BITS-1:0] b;
  logic signed [ADC_BITS-1:0] c;
  logic signed [ADC_BITS-1:0] d;

  assign a = taps[0];
  assign b = taps[1];
  assign c = taps[2];
  assign d = taps[3];

  logic [MU_BITS-1:0] mu_pipe    [1:5];
  logic signed [12:0] six_b_pipe [1:5];
  logic signed [13:0] c1_pipe    [1:3];

  // Stage 1 also starts the pipes of mu, 6b and C1
  always_ff @(posedge clk_core) begin
    mu_pipe[1]    <= fraction;
    six_b_pipe[1] <= 13'sd6 * 13'(b);
    c1_pipe[1]    <= 14'sd6 * 14'(c) - 14'sd2 * 14'(a) - 14'sd3 * 14'(b) - 14'(d);
    for (int s = 2; s <= 5; s++) begin
      mu_pipe[s]    <= mu_pipe[s-1];
      six_b_pipe[s] <= six_b_pipe[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      c1_pipe[s] <= c1_pipe[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: sub-filters
  // ---------------------------------------------------------------------------

  logic signed [12:0] c3_q;
  logic signed [13:0] c2_q;

  always_ff @(posedge clk_core) begin
    c3_q <= 13'(d) - 13'(a) + 13'sd3 * (13'(b) - 13'(c));
    c2_q <= 14'sd3 * (14'(a) + 14'(c) - 14'sd2 * 14'(b));
  end

  // ---------------------------------------------------------------------------
  // Stages 2 and 3: t2 = C2 + C3 mu
  // ---------------------------------------------------------------------------

  logic [T_WIDE-1:0]  t2_sum;
  logic [T_WIDE-1:0]  t2_carry;
  logic [DROP:0]      t2_low;
  logic [T_BITS-1:0]  t2_sum_q;
  logic [T_BITS-1:0]  t2_carry_q;
  logic               t2_low_q;
  logic signed [14:0] t2_q;

  csa_multiplier #(
    .A_BITS (13),
    .B_BITS (MU_BITS),
    .WIDTH  (T_WIDE)
  ) u_c3_mu (
    .a      (c3_q),
    .b      (mu_pipe[1]),
    .addend (T_WIDE'(c2_q) << DROP),
    .sum    (t2_sum),
    .carry  (t2_carry)
  );

  assign t2_low = (DROP+1)'(t2_sum[DROP-1:0]) + (DROP+1)'(t2_carry[DROP-1:0]);

  always_ff @(posedge clk_core) begin
    t2_sum_q   <= t2_sum[T_WIDE-1:DROP];
    t2_carry_q <= t2_carry[T_WIDE-1:DROP];
    t2_low_q   <= t2_low[DROP];
  end

  always_ff @(posedge clk_core) begin
    t2_q <= t2_sum_q + t2_carry_q + T_BITS'(t2_low_q);
  end

  // ---------------------------------------------------------------------------
  // Stages 4 and 5: t1 = C1 + t2 mu
  // ---------------------------------------------------------------------------

  logic [T_WIDE-1:0]  t1_sum;
  logic [T_WIDE-1:0]  t1_carry;
  logic [DROP:0]      t1_low;
  logic [T_BITS-1:0]  t1_sum_q;
  logic [T_BITS-1:0]  t1_carry_q;
  logic               t1_low_q;
  logic signed [14:0] t1_q;

  csa_multiplier #(
    .A_BITS (T_BITS),
    .B_BITS (MU_BITS),
    .WIDTH  (T_WIDE)
  ) u_t2_mu (
    .a      (t2_q),
    .b      (mu_pipe[3]),
    .addend (T_WIDE'(c1_pipe[3]) << DROP),
    .sum    (t1_sum),
    .carry  (t1_carry)
  );

  assign t1_low = (DROP+1)'(t1_sum[DROP-1:0]) + (DROP+1)'(t1_carry[DROP-1:0]);

  always_ff @(posedge clk_core) begin
    t1_sum_q   <= t1_sum[T_WIDE-1:DROP];
    t1_carry_q <= t1_carry[T_WIDE-1:DROP];
    t1_low_q   <= t1_low[DROP];
  end

  always_ff @(posedge clk_core) begin
    t1_q <= t1_sum_q + t1_carry_q + T_BITS'(t1_low_q);
  end

  // ---------------------------------------------------------------------------
  // Stages 6 and 7: v = 6b + t1 mu
  // ---------------------------------------------------------------------------

  logic [V_WIDE-1:0]  v_sum;
  logic [V_WIDE-1:0]  v_carry;
  logic [DROP:0]      v_low;
  logic [V_BITS-1:0]  v_sum_q;
  logic [V_BITS-1:0]  v_carry_q;
  logic               v_low_q;
  logic signed [15:0] v_q;

  csa_multiplier #(
    .A_BITS (T_BITS),
    .B_BITS (MU_BITS),
    .WIDTH  (V_WIDE)
  ) u_t1_mu (
    .a      (t1_q),
    .b      (mu_pipe[5]),
    .addend (V_WIDE'(six_b_pipe[5]) << DROP),
    .sum    (v_sum),
    .carry  (v_carry)
  );

  assign v_low = (DROP+1)'(v_sum[DROP-1:0]) + (DROP+1)'(v_carry[DROP-1:0]);

  always_ff @(posedge clk_core) begin
    v_sum_q   <= v_sum[V_WIDE-1:DROP];
    v_carry_q <= v_carry[V_WIDE-1:DROP];
    v_low_q   <= v_low[DROP];
  end

  always_ff @(posedge clk_core) begin
    v_q <= v_sum_q + v_carry_q + V_BITS'(v_low_q);
  end

  // ---------------------------------------------------------------------------
  // Stages 8 and 9: y = (2731 v + 2048) >>> 12, quarters of an input step
  // ---------------------------------------------------------------------------

  logic [T_WIDE-1:0] y_sum;
  logic [T_WIDE-1:0] y_carry;
  logic [DROP:0]     y_low;
  logic [T_BITS-1:0] y_sum_q;
  logic [T_BITS-1:0] y_carry_q;
  logic              y_low_q;

  csa_multiplier #(
    .A_BITS (V_BITS),
    .B_BITS (MU_BITS),
    .WIDTH  (T_WIDE)
  ) u_v_scale (
    .a      (v_q),
    .b      (12'd2731),
    .addend (T_WIDE'(2048)),
    .sum    (y_sum),
    .carry  (y_carry)
  );

  assign y_low = (DROP+1)'(y_sum[DROP-1:0]) + (DROP+1)'(y_carry[DROP-1:0]);

  always_ff @(posedge clk_core) begin
    y_sum_q   <= y_sum[T_WIDE-1:DROP];
    y_carry_q <= y_carry[T_WIDE-1:DROP];
    y_low_q   <= y_low[DROP];
  end

  always_ff @(posedge clk_core) begin
    sample <= y_sum_q + y_carry_q + T_BITS'(y_low_q);
  end

endmodule
