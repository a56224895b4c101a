// =============================================================================
// csa_multiplier.sv : partial products compressed to carry-save form
// =============================================================================

module csa_multiplier #(
  parameter int A_BITS   = 13,
  parameter int B_BITS   = 12,
  parameter bit B_SIGNED = 1'b0,
  parameter int WIDTH    = 28
) (
  input  logic [A_BITS-1:0] a,
  input  logic [B_BITS-1:0] b,
  input  logic [WIDTH-1:0]  addend,
  output logic [WIDTH-1:0]  sum,
  output logic [WIDTH-1:0]  carry
);

  // sum + carry = a * b + addend, modulo 2^WIDTH, with a signed. Each
  // partial product keeps A_BITS bits with its sign bit inverted, and one
  // constant row takes back the inverted weights, so no row is sign-extended.
  // A signed b subtracts its top row as the complement of a plus one, the
  // one standing in a row of its own after the constant and the addend.
  localparam int ROWS = B_BITS + 3;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-(((64'd1 << B_BITS) - 64'd1) << (A_BITS - 1)));

  logic [WIDTH-1:0] rows [LEVELS+1][ROWS];

  always_comb begin
    // Partial products
    for (int i = 0; i < B_BITS; i++) begin
      logic [A_BITS-1:0] partial;
      if (!b[i]) begin
        partial = '0;
      end else if (B_SIGNED && i == B_BITS - 1) begin
        partial = ~a;
      end else begin
        partial = a;
      end
      partial[A_BITS-1] = !partial[A_BITS-1];
      rows[0][i] = WIDTH'(partial) << i;
    end
    rows[0][B_BITS]     = OFFSET;
    rows[0][B_BITS + 1] = addend;
    rows[0][B_BITS + 2] = B_SIGNED ? (WIDTH'(b[B_BITS-1]) << (B_BITS - 1)) : '0;

    // Wallace tree of full adders
    for (int l = 0; l < LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        rows[l+1][r] = '0;
      end
      for (int g = 0; g < rows_after(l) / 3; g++) begin
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        x = rows[l][3*g];
        y = rows[l][3*g+1];
        z = rows[l][3*g+2];
        rows[l+1][2*g]   = x ^ y ^ z;
        rows[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int r = 0; r < rows_after(l) % 3; r++) begin
        rows[l+1][2*(rows_after(l)/3) + r] = rows[l][3*(rows_after(l)/3) + r];
      end
    end
  end

  assign sum   = rows[LEVELS][0];
  assign carry = rows[LEVELS][1];

endmodule
