// =============================================================================
// scan_shift_band_tb.sv : scan shift through the band partition netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_band_tb;

  logic        scan_clk;
  logic        done;

  logic        adc_clk;
  logic        adc_rst_n;
  logic        adc_valid;
  logic [39:0] adc_data;
  logic        aln_valid;
  logic [47:0] aln_data;
  logic        nbr_in_valid;
  logic [11:0] nbr_in_data;
  logic        nbr_out_valid;
  logic [11:0] nbr_out_data;
  logic        clk_core;
  logic        core_rst_n;
  logic        coef_load;
  logic [15:0] coef_gain;
  logic [28:0] coef_delay;
  logic [15:0] coef_drift;
  logic        coef_pending;
  logic        cfg_enable;
  logic        cfg_hold;
  logic [1:0]  cfg_window;
  logic        cfg_pilot_start;
  logic        sum_valid;
  logic        sum_first;
  logic        sum_coarse;
  logic [39:0] sum_data;
  logic        stat_hold_ack;
  logic        stat_adc_reset;
  logic        stat_overflow;
  logic        stat_underflow;
  logic        stat_coarse;
  logic        stat_delay_limit;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  // At the top both clock pins carry scan_clk through their test muxes
  assign clk_core = scan_clk;
  assign adc_clk  = scan_clk;

  // Functional inputs held
  assign adc_rst_n       = 1'b0;
  assign adc_valid       = 1'b0;
  assign adc_data        = '0;
  assign nbr_in_valid    = 1'b0;
  assign nbr_in_data     = '0;
  assign core_rst_n      = 1'b0;
  assign coef_load       = 1'b0;
  assign coef_gain       = '0;
  assign coef_delay      = '0;
  assign coef_drift      = '0;
  assign coef_pending    = 1'b0;
  assign cfg_enable      = 1'b0;
  assign cfg_hold        = 1'b0;
  assign cfg_window      = '0;
  assign cfg_pilot_start = 1'b0;
  assign test_mode       = 1'b1;
  assign scan_en         = 1'b1;

  aln_band dut (.*);

  scan_shifter #(.CHAINS(4)) u_shifter (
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
