// =============================================================================
// band_out.sv : aligned output and neighbor pin registers
// =============================================================================

module band_out
  import langur_pkg::*;
#(
  parameter int VALID_STAGES = 11
) (
  input  logic                           clk_core,
  input  logic                           core_reset,
  input  logic                           taps_valid,
  input  logic [LANES-1:0][ALN_BITS-1:0] lanes,

  // Lane 0 one cycle ahead of the pins, for the correlators
  output logic [ALN_BITS-1:0]            sample,
  output logic                           sample_valid,

  output logic                           aln_valid,
  output logic [ALN_WORD-1:0]            aln_data,
  output logic                           nbr_out_valid,
  output logic [ALN_BITS-1:0]            nbr_out_data
);

  logic [VALID_STAGES-1:0] valid_pipe;

  // Word valid, delayed to meet the gain outputs
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[VALID_STAGES-2:0], taps_valid};
    end
  end

  assign sample       = lanes[0];
  assign sample_valid = valid_pipe[VALID_STAGES-1];

  // Pin registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      aln_valid     <= 1'b0;
      nbr_out_valid <= 1'b0;
    end else begin
      aln_valid     <= sample_valid;
      nbr_out_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    aln_data     <= lanes;
    nbr_out_data <= lanes[0];
  end

endmodule
