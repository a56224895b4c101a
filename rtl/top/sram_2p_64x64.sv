// =============================================================================
// sram_2p_64x64.sv : two-port 64x64 register file wrapper
// =============================================================================

module sram_2p_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] write_mask;
  logic        read_clock;
  logic        write_clock;

  assign write_mask = '1;

  // Port clocks
  clk_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  clk_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (write_mask),
    .rdata_out (rdata)
  );

endmodule
