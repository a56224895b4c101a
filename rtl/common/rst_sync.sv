// =============================================================================
// rst_sync.sv : reset synchronizer with synchronous assertion stages
// =============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;
  logic stage1_q;
  logic stage2_q;

  // Release through two flops with asynchronous clear
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Two plain stages, so that assertion also reaches the functional
  // registers on a clock edge and a half-captured reset cannot split a
  // register group between reset and load.
  always_ff @(posedge clk) begin
    stage1_q <= sync_q;
    stage2_q <= stage1_q;
  end

  assign rst_n = stage2_q;

endmodule
