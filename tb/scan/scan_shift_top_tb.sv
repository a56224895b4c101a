// =============================================================================
// scan_shift_top_tb.sv : scan shift through the top and partition netlists
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_top_tb;

  logic         done;

  logic         clk_fast;
  logic         clk_slow;
  logic         core_rst_n;
  logic         adc_clk_0;
  logic         adc_rst_n_0;
  logic         adc_valid_0;
  logic [39:0]  adc_data_0;
  logic         adc_clk_1;
  logic         adc_rst_n_1;
  logic         adc_valid_1;
  logic [39:0]  adc_data_1;
  logic         adc_clk_2;
  logic         adc_rst_n_2;
  logic         adc_valid_2;
  logic [39:0]  adc_data_2;
  logic         adc_clk_3;
  logic         adc_rst_n_3;
  logic         adc_valid_3;
  logic [39:0]  adc_data_3;
  logic         adc_rate;
  logic         aln_valid_0;
  logic [47:0]  aln_data_0;
  logic         aln_valid_1;
  logic [47:0]  aln_data_1;
  logic         aln_valid_2;
  logic [47:0]  aln_data_2;
  logic         aln_valid_3;
  logic [47:0]  aln_data_3;
  logic         clk_core_out;
  logic         pilot_start;
  logic         aclk_out;
  logic         aresetn;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         pt_clk;
  logic         pt_rst_n;
  logic         pt_in_valid;
  logic [255:0] pt_in_data;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  // The PLL clocks are stopped under test, so the clock mux's control flops,
  // which are not scanned, stay still. Every other clock comes from scan_clk
  // through its test mux.
  assign clk_fast  = 1'b0;
  assign clk_slow  = 1'b0;
  assign adc_clk_0 = 1'b0;
  assign adc_clk_1 = 1'b0;
  assign adc_clk_2 = 1'b0;
  assign adc_clk_3 = 1'b0;
  assign pt_clk    = 1'b0;
  assign test_mode = 1'b1;
  assign scan_en   = 1'b1;

  // Functional inputs held
  assign core_rst_n    = 1'b0;
  assign aresetn       = 1'b0;
  assign pt_rst_n      = 1'b0;
  assign adc_rst_n_0   = 1'b0;
  assign adc_rst_n_1   = 1'b0;
  assign adc_rst_n_2   = 1'b0;
  assign adc_rst_n_3   = 1'b0;
  assign adc_valid_0   = 1'b0;
  assign adc_valid_1   = 1'b0;
  assign adc_valid_2   = 1'b0;
  assign adc_valid_3   = 1'b0;
  assign adc_data_0    = '0;
  assign adc_data_1    = '0;
  assign adc_data_2    = '0;
  assign adc_data_3    = '0;
  assign pilot_start   = 1'b0;
  assign s_axi_awaddr  = '0;
  assign s_axi_awvalid = 1'b0;
  assign s_axi_wdata   = '0;
  assign s_axi_wstrb   = '0;
  assign s_axi_wvalid  = 1'b0;
  assign s_axi_bready  = 1'b0;
  assign s_axi_araddr  = '0;
  assign s_axi_arvalid = 1'b0;
  assign s_axi_rready  = 1'b0;
  assign pt_in_valid   = 1'b0;
  assign pt_in_data    = '0;

  langur_aln dut (.*);

  scan_shifter #(.CHAINS(18)) u_shifter (
    .clock    (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  // Scan clock, 200 MHz
  initial begin
    scan_clk = 1'b0;
    forever begin
      #2.5 scan_clk = ~scan_clk;
    end
  end

  // Finish and watchdog
  initial begin
    wait (done);
    $finish;
  end

  initial begin
    #100ms;
    $display("SCAN FAIL watchdog, the shift never ended");
    $finish;
  end

endmodule
