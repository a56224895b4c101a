// =============================================================================
// nbr_corr.sv : lane 0 against the upper neighbor over lags
// =============================================================================

module nbr_corr
  import langur_pkg::*;
#(
  parameter int LAGS         = 8,
  parameter int ALIGN_STAGES = 5
) (
  input  logic                           clk_core,
  input  logic                           core_reset,

  // Neighbor pins
  input  logic                           nbr_in_valid,
  input  logic [ALN_BITS-1:0]            nbr_in_data,

  // Own lane 0, and the same delayed to meet the latest lag
  input  logic [ALN_BITS-1:0]            sample,
  input  logic                           sample_valid,
  output logic [ALN_BITS-1:0]            aligned_sample,
  output logic                           aligned_valid,

  // Pilot terms replace the products in a coarse window
  input  logic                           coarse,
  input  logic [COARSE_LAGS-1:0][ALN_BITS:0] pilot,

  output logic [LAGS-1:0][23:0]          terms
);

  // ---------------------------------------------------------------------------
  // Alignment
  // ---------------------------------------------------------------------------

  logic [ALN_BITS-1:0] sample_pipe [ALIGN_STAGES+1];
  logic [ALIGN_STAGES:0] sample_valid_pipe;

  always_ff @(posedge clk_core) begin
    sample_pipe[0] <= sample;
    for (int i = 1; i <= ALIGN_STAGES; i++) begin
      sample_pipe[i] <= sample_pipe[i-1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sample_valid_pipe <= '0;
    end else begin
      sample_valid_pipe <= {sample_valid_pipe[ALIGN_STAGES-1:0], sample_valid};
    end
  end

  assign aligned_sample = sample_pipe[ALIGN_STAGES];
  assign aligned_valid  = sample_valid_pipe[ALIGN_STAGES];

  // Neighbor history, element 0 being the pin register
  logic [ALN_BITS-1:0] neighbor [LAGS];
  logic [LAGS-1:0]     neighbor_valid;

  always_ff @(posedge clk_core) begin
    neighbor[0] <= nbr_in_data;
    for (int k = 1; k < LAGS; k++) begin
      neighbor[k] <= neighbor[k-1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      neighbor_valid <= '0;
    end else begin
      neighbor_valid <= {neighbor_valid[LAGS-2:0], nbr_in_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // The first stage compresses the partial products, the second adds.
  localparam int PRODUCT = 2 * ALN_BITS;

  logic [LAGS-1:0] pair_valid;

  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    logic [PRODUCT-1:0] product_sum;
    logic [PRODUCT-1:0] product_carry;
    logic [PRODUCT-1:0] sum_q;
    logic [PRODUCT-1:0] carry_q;
    logic [PRODUCT-1:0] term_q;

    csa_multiplier #(
      .A_BITS   (ALN_BITS),
      .B_BITS   (ALN_BITS),
      .B_SIGNED (1'b1),
      .WIDTH    (PRODUCT)
    ) u_product (
      .a      (aligned_sample),
      .b      (neighbor[k]),
      .addend ('0),
      .sum    (product_sum),
      .carry  (product_carry)
    );

    always_ff @(posedge clk_core) begin
      sum_q   <= product_sum;
      carry_q <= product_carry;
    end

    // A coarse window puts the pilot at +2 .. -2 into the first lags
    logic [PRODUCT-1:0] coarse_term;

    if (k < COARSE_LAGS) begin : g_pilot
      assign coarse_term = PRODUCT'($signed(pilot[k]));
    end else begin : g_zero
      assign coarse_term = '0;
    end

    always_ff @(posedge clk_core) begin
      if (coarse) begin
        term_q <= coarse_term;
      end else if (!pair_valid[k]) begin
        term_q <= '0;
      end else begin
        term_q <= sum_q + carry_q;
      end
    end

    assign terms[k] = term_q;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= {LAGS{aligned_valid}} & neighbor_valid;
    end
  end

endmodule
