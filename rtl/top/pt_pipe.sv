// =============================================================================
// pt_pipe.sv : one register stage of the pass-through bus
// =============================================================================

module pt_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  // Reset clears the valid bit alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
    out_data <= in_data;
  end

endmodule
