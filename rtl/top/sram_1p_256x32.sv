// =============================================================================
// sram_1p_256x32.sv : single-port 256x32 SRAM wrapper
// =============================================================================

module sram_1p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic access_clock;

  clk_gate u_access_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (access_clock)
  );

  fakeram7_256x32 u_macro (
    .clk     (access_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
