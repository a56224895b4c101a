// =============================================================================
// sram_2p_64x64.sv : two-port 64x64 register file wrapper
// =============================================================================

module sram_2p_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] write_mask;

  assign write_mask = '1;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (write_mask),
    .rdata_out (rdata)
  );

endmodule
