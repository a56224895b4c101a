// =============================================================================
// pilot_corr.sv : pilot generator and signed pilot terms
// =============================================================================

module pilot_corr
  import langur_pkg::*;
#(
  parameter int CHIP_LAG = 28
) (
  input  logic                              clk_core,
  input  logic                              core_reset,
  input  logic                              cfg_pilot_start,
  output logic                              reload,

  input  logic [ALN_BITS-1:0]               sample,
  input  logic                              sample_valid,

  // Lane 0 times the chip at offsets +2 .. -2 from on time, a cycle ahead
  // of the neighbor products and again in step with them
  output logic [COARSE_LAGS-1:0][ALN_BITS:0] early_terms,
  output logic [COARSE_LAGS-1:0][ALN_BITS:0] terms
);

  localparam int HISTORY   = CHIP_LAG + COARSE_LAGS;
  localparam int TERM_BITS = ALN_BITS + 1;

  logic                 start_q;
  logic [PRBS_BITS-1:0] prbs_q;
  logic [HISTORY-1:0]   chips;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      start_q <= 1'b0;
    end else begin
      start_q <= cfg_pilot_start;
    end
  end

  assign reload = start_q;

  // PRBS15, x^15 + x^14 + 1, output from the last stage
  always_ff @(posedge clk_core) begin
    if (core_reset || start_q) begin
      prbs_q <= '1;
    end else begin
      prbs_q <= {prbs_q[PRBS_BITS-2:0], prbs_q[PRBS_BITS-1] ^ prbs_q[PRBS_BITS-2]};
    end
  end

  // Past chips, element j holding the chip of j + 1 cycles ago
  always_ff @(posedge clk_core) begin
    chips <= {chips[HISTORY-2:0], prbs_q[PRBS_BITS-1]};
  end

  // A chip bit of 1 stands for -1
  logic [COARSE_LAGS-1:0][TERM_BITS-1:0] signed_q;

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < COARSE_LAGS; i++) begin
      if (!sample_valid) begin
        signed_q[i] <= '0;
      end else if (chips[CHIP_LAG + i]) begin
        signed_q[i] <= -TERM_BITS'($signed(sample));
      end else begin
        signed_q[i] <= TERM_BITS'($signed(sample));
      end
    end
  end

  assign early_terms = signed_q;

  always_ff @(posedge clk_core) begin
    terms <= signed_q;
  end

endmodule
