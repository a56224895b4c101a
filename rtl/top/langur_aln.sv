// =============================================================================
// langur_aln.sv : four-band aligner top level
// =============================================================================

module langur_aln
  import langur_pkg::*;
(
  input  logic         clk_fast,
  input  logic         clk_slow,
  input  logic         core_rst_n,
  input  logic         adc_clk_0,
  input  logic         adc_rst_n_0,
  input  logic         adc_valid_0,
  input  logic [39:0]  adc_data_0,
  input  logic         adc_clk_1,
  input  logic         adc_rst_n_1,
  input  logic         adc_valid_1,
  input  logic [39:0]  adc_data_1,
  input  logic         adc_clk_2,
  input  logic         adc_rst_n_2,
  input  logic         adc_valid_2,
  input  logic [39:0]  adc_data_2,
  input  logic         adc_clk_3,
  input  logic         adc_rst_n_3,
  input  logic         adc_valid_3,
  input  logic [39:0]  adc_data_3,
  output logic         adc_rate,
  output logic         aln_valid_0,
  output logic [47:0]  aln_data_0,
  output logic         aln_valid_1,
  output logic [47:0]  aln_data_1,
  output logic         aln_valid_2,
  output logic [47:0]  aln_data_2,
  output logic         aln_valid_3,
  output logic [47:0]  aln_data_3,
  output logic         clk_core_out,
  input  logic         pilot_start,
  output logic         aclk_out,
  input  logic         aresetn,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         pt_clk,
  input  logic         pt_rst_n,
  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic                        clk_core;
  logic                        aclk;
  logic [3:0]                  band_adc_clk;
  logic                        pipe_clk;
  logic                        core_reset_n;
  logic                        axi_reset_n;
  logic                        pipe_reset_n;
  logic                        power_reset_n;
  logic                        select_fast;
  logic                        fast_on;
  logic                        slow_on;

  clk_ctrl u_clk_ctrl (
    .clk_fast      (clk_fast),
    .clk_slow      (clk_slow),
    .scan_clk      (scan_clk),
    .adc_clk       ({adc_clk_3, adc_clk_2, adc_clk_1, adc_clk_0}),
    .pt_clk        (pt_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .aresetn       (aresetn),
    .pt_rst_n      (pt_rst_n),
    .select_fast   (select_fast),
    .fast_on       (fast_on),
    .slow_on       (slow_on),
    .clk_core      (clk_core),
    .aclk          (aclk),
    .band_adc_clk  (band_adc_clk),
    .pipe_clk      (pipe_clk),
    .clk_core_out  (clk_core_out),
    .aclk_out      (aclk_out),
    .core_reset_n  (core_reset_n),
    .axi_reset_n   (axi_reset_n),
    .pipe_reset_n  (pipe_reset_n),
    .power_reset_n (power_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Rate switch
  // ---------------------------------------------------------------------------
  logic                        rate_request;
  logic [7:0]                  settle;
  logic                        band_hold;
  logic                        rate_current;
  logic                        rate_switching;
  logic [3:0]                  band_hold_ack;
  logic [3:0]                  band_adc_reset;

  rate_ctrl u_rate_ctrl (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .power_rst_n  (power_reset_n),
    .rate_request (rate_request),
    .settle       (settle),
    .hold_ack     (band_hold_ack),
    .adc_reset    (band_adc_reset),
    .fast_on      (fast_on),
    .slow_on      (slow_on),
    .select_fast  (select_fast),
    .adc_rate     (adc_rate),
    .band_hold    (band_hold),
    .rate_current (rate_current),
    .switching    (rate_switching)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [3:0]                  band_enable;
  logic                        filter_enable;
  logic                        manual;
  logic [1:0]                  window;
  logic                        coef_write;
  logic [3:0][GAIN_BITS-1:0]   manual_gain;
  logic [3:0][DELAY_BITS-1:0]  manual_delay;
  logic [3:0][DRIFT_BITS-1:0]  manual_drift;
  logic [3:0]                  acquired;
  logic [3:0]                  band_overflow;
  logic [3:0]                  band_underflow;
  logic [3:0]                  band_coarse;
  logic [3:0]                  band_delay_limit;
  logic                        filter_busy;
  logic [31:0]                 updates;
  logic [15:0]                 update_cycles_last;
  logic [15:0]                 update_cycles_max;
  logic [3:0]                  band_load;
  logic [3:0]                  band_pending;
  logic [3:0][GAIN_BITS-1:0]   band_gain;
  logic [3:0][DELAY_BITS-1:0]  band_delay;
  logic [3:0][DRIFT_BITS-1:0]  band_drift;
  logic [3:0]                  band_pilot_start;

  axi_regs u_axi_regs (
    .aclk               (aclk),
    .rst_n              (axi_reset_n),
    .power_rst_n        (power_reset_n),
    .clk_core           (clk_core),
    .scan_en            (scan_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .band_enable        (band_enable),
    .filter_enable      (filter_enable),
    .manual             (manual),
    .window             (window),
    .rate_request       (rate_request),
    .settle             (settle),
    .coef_write         (coef_write),
    .manual_gain        (manual_gain),
    .manual_delay       (manual_delay),
    .manual_drift       (manual_drift),
    .rate_current       (rate_current),
    .rate_switching     (rate_switching),
    .acquired           (acquired),
    .overflow           (band_overflow),
    .adc_reset          (band_adc_reset),
    .coarse             (band_coarse),
    .underflow          (band_underflow),
    .delay_limit        (band_delay_limit),
    .filter_busy        (filter_busy),
    .updates            (updates),
    .update_cycles_last (update_cycles_last),
    .update_cycles_max  (update_cycles_max),
    .applied_gain       (band_gain),
    .applied_delay      (band_delay),
    .applied_drift      (band_drift)
  );

  // ---------------------------------------------------------------------------
  // Band partitions
  // ---------------------------------------------------------------------------
  // Each band takes lane 0 of the band above, and band 3 has none
  logic [4:0]                  nbr_valid;
  logic [4:0][ALN_BITS-1:0]    nbr_data;
  logic [3:0]                  sum_valid;
  logic [3:0]                  sum_first;
  logic [3:0]                  sum_coarse;
  logic [3:0][SUM_BITS-1:0]    sum_data;

  assign nbr_valid[4] = 1'b0;
  assign nbr_data[4]  = '0;

  aln_band u_band_0 (
    .adc_clk          (band_adc_clk[0]),
    .adc_rst_n        (adc_rst_n_0),
    .adc_valid        (adc_valid_0),
    .adc_data         (adc_data_0),
    .aln_valid        (aln_valid_0),
    .aln_data         (aln_data_0),
    .nbr_in_valid     (nbr_valid[1]),
    .nbr_in_data      (nbr_data[1]),
    .nbr_out_valid    (nbr_valid[0]),
    .nbr_out_data     (nbr_data[0]),
    .clk_core         (clk_core),
    .core_rst_n       (core_reset_n),
    .coef_load        (band_load[0]),
    .coef_gain        (band_gain[0]),
    .coef_delay       (band_delay[0]),
    .coef_drift       (band_drift[0]),
    .coef_pending     (band_pending[0]),
    .cfg_enable       (band_enable[0]),
    .cfg_hold         (band_hold),
    .cfg_window       (window),
    .cfg_pilot_start  (band_pilot_start[0]),
    .sum_valid        (sum_valid[0]),
    .sum_first        (sum_first[0]),
    .sum_coarse       (sum_coarse[0]),
    .sum_data         (sum_data[0]),
    .stat_hold_ack    (band_hold_ack[0]),
    .stat_adc_reset   (band_adc_reset[0]),
    .stat_overflow    (band_overflow[0]),
    .stat_underflow   (band_underflow[0]),
    .stat_coarse      (band_coarse[0]),
    .stat_delay_limit (band_delay_limit[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  aln_band u_band_1 (
    .adc_clk          (band_adc_clk[1]),
    .adc_rst_n        (adc_rst_n_1),
    .adc_valid        (adc_valid_1),
    .adc_data         (adc_data_1),
    .aln_valid        (aln_valid_1),
    .aln_data         (aln_data_1),
    .nbr_in_valid     (nbr_valid[2]),
    .nbr_in_data      (nbr_data[2]),
    .nbr_out_valid    (nbr_valid[1]),
    .nbr_out_data     (nbr_data[1]),
    .clk_core         (clk_core),
    .core_rst_n       (core_reset_n),
    .coef_load        (band_load[1]),
    .coef_gain        (band_gain[1]),
    .coef_delay       (band_delay[1]),
    .coef_drift       (band_drift[1]),
    .coef_pending     (band_pending[1]),
    .cfg_enable       (band_enable[1]),
    .cfg_hold         (band_hold),
    .cfg_window       (window),
    .cfg_pilot_start  (band_pilot_start[1]),
    .sum_valid        (sum_valid[1]),
    .sum_first        (sum_first[1]),
    .sum_coarse       (sum_coarse[1]),
    .sum_data         (sum_data[1]),
    .stat_hold_ack    (band_hold_ack[1]),
    .stat_adc_reset   (band_adc_reset[1]),
    .stat_overflow    (band_overflow[1]),
    .stat_underflow   (band_underflow[1]),
    .stat_coarse      (band_coarse[1]),
    .stat_delay_limit (band_delay_limit[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  aln_band u_band_2 (
    .adc_clk          (band_adc_clk[2]),
    .adc_rst_n        (adc_rst_n_2),
    .adc_valid        (adc_valid_2),
    .adc_data         (adc_data_2),
    .aln_valid        (aln_valid_2),
    .aln_data         (aln_data_2),
    .nbr_in_valid     (nbr_valid[3]),
    .nbr_in_data      (nbr_data[3]),
    .nbr_out_valid    (nbr_valid[2]),
    .nbr_out_data     (nbr_data[2]),
    .clk_core         (clk_core),
    .core_rst_n       (core_reset_n),
    .coef_load        (band_load[2]),
    .coef_gain        (band_gain[2]),
    .coef_delay       (band_delay[2]),
    .coef_drift       (band_drift[2]),
    .coef_pending     (band_pending[2]),
    .cfg_enable       (band_enable[2]),
    .cfg_hold         (band_hold),
    .cfg_window       (window),
    .cfg_pilot_start  (band_pilot_start[2]),
    .sum_valid        (sum_valid[2]),
    .sum_first        (sum_first[2]),
    .sum_coarse       (sum_coarse[2]),
    .sum_data         (sum_data[2]),
    .stat_hold_ack    (band_hold_ack[2]),
    .stat_adc_reset   (band_adc_reset[2]),
    .stat_overflow    (band_overflow[2]),
    .stat_underflow   (band_underflow[2]),
    .stat_coarse      (band_coarse[2]),
    .stat_delay_limit (band_delay_limit[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  aln_band u_band_3 (
    .adc_clk          (band_adc_clk[3]),
    .adc_rst_n        (adc_rst_n_3),
    .adc_valid        (adc_valid_3),
    .adc_data         (adc_data_3),
    .aln_valid        (aln_valid_3),
    .aln_data         (aln_data_3),
    .nbr_in_valid     (nbr_valid[4]),
    .nbr_in_data      (nbr_data[4]),
    .nbr_out_valid    (nbr_valid[3]),
    .nbr_out_data     (nbr_data[3]),
    .clk_core         (clk_core),
    .core_rst_n       (core_reset_n),
    .coef_load        (band_load[3]),
    .coef_gain        (band_gain[3]),
    .coef_delay       (band_delay[3]),
    .coef_drift       (band_drift[3]),
    .coef_pending     (band_pending[3]),
    .cfg_enable       (band_enable[3]),
    .cfg_hold         (band_hold),
    .cfg_window       (window),
    .cfg_pilot_start  (band_pilot_start[3]),
    .sum_valid        (sum_valid[3]),
    .sum_first        (sum_first[3]),
    .sum_coarse       (sum_coarse[3]),
    .sum_data         (sum_data[3]),
    .stat_hold_ack    (band_hold_ack[3]),
    .stat_adc_reset   (band_adc_reset[3]),
    .stat_overflow    (band_overflow[3]),
    .stat_underflow   (band_underflow[3]),
    .stat_coarse      (band_coarse[3]),
    .stat_delay_limit (band_delay_limit[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // Chains 16 and 17 run through the top and are stitched after placement
  assign scan_out[17:16] = 2'b00;

  // ---------------------------------------------------------------------------
  // Partial sum accumulators
  // ---------------------------------------------------------------------------
  logic                        acc_swap;
  logic [3:0]                  acc_ready;
  logic [3:0]                  acc_coarse;
  logic [3:0]                  coarse_applied;
  logic [3:0]                  band_stopped;
  logic [3:0][7:0]             acc_windows;
  logic                        acc_rd_en;
  logic [1:0]                  acc_rd_band;
  logic [3:0]                  acc_rd_index;
  logic                        acc_rd_valid;
  logic [63:0]                 acc_rd_data;
  logic [3:0]                  band_rd_en;
  logic [3:0]                  band_rd_valid;
  logic [3:0][63:0]            band_rd_data;

  // A band's FIFO is stopped while its writer holds or its adc side is in reset
  assign band_stopped = band_hold_ack | band_adc_reset;

  assign band_rd_en[0] = acc_rd_en & (acc_rd_band == 2'd0);
  assign band_rd_en[1] = acc_rd_en & (acc_rd_band == 2'd1);
  assign band_rd_en[2] = acc_rd_en & (acc_rd_band == 2'd2);
  assign band_rd_en[3] = acc_rd_en & (acc_rd_band == 2'd3);

  corr_accum u_corr_accum_0 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid[0]),
    .sum_first      (sum_first[0]),
    .sum_coarse     (sum_coarse[0]),
    .sum_data       (sum_data[0]),
    .swap           (acc_swap),
    .window         (window),
    .band_stopped   (band_stopped[0]),
    .band_coarse    (band_coarse[0]),
    .coarse_applied (coarse_applied[0]),
    .ready          (acc_ready[0]),
    .coarse         (acc_coarse[0]),
    .step_pending   (band_pending[0]),
    .windows        (acc_windows[0]),
    .rd_en          (band_rd_en[0]),
    .rd_index       (acc_rd_index),
    .rd_valid       (band_rd_valid[0]),
    .rd_data        (band_rd_data[0])
  );

  corr_accum u_corr_accum_1 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid[1]),
    .sum_first      (sum_first[1]),
    .sum_coarse     (sum_coarse[1]),
    .sum_data       (sum_data[1]),
    .swap           (acc_swap),
    .window         (window),
    .band_stopped   (band_stopped[1]),
    .band_coarse    (band_coarse[1]),
    .coarse_applied (coarse_applied[1]),
    .ready          (acc_ready[1]),
    .coarse         (acc_coarse[1]),
    .step_pending   (band_pending[1]),
    .windows        (acc_windows[1]),
    .rd_en          (band_rd_en[1]),
    .rd_index       (acc_rd_index),
    .rd_valid       (band_rd_valid[1]),
    .rd_data        (band_rd_data[1])
  );

  corr_accum u_corr_accum_2 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid[2]),
    .sum_first      (sum_first[2]),
    .sum_coarse     (sum_coarse[2]),
    .sum_data       (sum_data[2]),
    .swap           (acc_swap),
    .window         (window),
    .band_stopped   (band_stopped[2]),
    .band_coarse    (band_coarse[2]),
    .coarse_applied (coarse_applied[2]),
    .ready          (acc_ready[2]),
    .coarse         (acc_coarse[2]),
    .step_pending   (band_pending[2]),
    .windows        (acc_windows[2]),
    .rd_en          (band_rd_en[2]),
    .rd_index       (acc_rd_index),
    .rd_valid       (band_rd_valid[2]),
    .rd_data        (band_rd_data[2])
  );

  corr_accum u_corr_accum_3 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid[3]),
    .sum_first      (sum_first[3]),
    .sum_coarse     (sum_coarse[3]),
    .sum_data       (sum_data[3]),
    .swap           (acc_swap),
    .window         (window),
    .band_stopped   (band_stopped[3]),
    .band_coarse    (band_coarse[3]),
    .coarse_applied (coarse_applied[3]),
    .ready          (acc_ready[3]),
    .coarse         (acc_coarse[3]),
    .step_pending   (band_pending[3]),
    .windows        (acc_windows[3]),
    .rd_en          (band_rd_en[3]),
    .rd_index       (acc_rd_index),
    .rd_valid       (band_rd_valid[3]),
    .rd_data        (band_rd_data[3])
  );

  // At most one read is outstanding, so the answers are simply merged
  assign acc_rd_valid = |band_rd_valid;

  always_comb begin
    acc_rd_data = '0;
    for (int band = 0; band < 4; band++) begin
      acc_rd_data = acc_rd_data | (band_rd_data[band] & {64{band_rd_valid[band]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Filter
  // ---------------------------------------------------------------------------
  logic                        filter_coef_write;
  logic [1:0]                  filter_coef_band;
  logic [1:0]                  filter_coef_kind;
  logic [31:0]                 filter_coef_value;
  logic                        coef_strobe;

  ekf u_ekf (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (filter_enable),
    .cfg_window         (window),
    .acc_ready          (acc_ready),
    .acc_coarse         (acc_coarse),
    .acc_swap           (acc_swap),
    .coarse_applied     (coarse_applied),
    .acc_windows        (acc_windows),
    .acc_rd_en          (acc_rd_en),
    .acc_rd_band        (acc_rd_band),
    .acc_rd_index       (acc_rd_index),
    .acc_rd_valid       (acc_rd_valid),
    .acc_rd_data        (acc_rd_data),
    .coef_write         (filter_coef_write),
    .coef_band          (filter_coef_band),
    .coef_kind          (filter_coef_kind),
    .coef_value         (filter_coef_value),
    .coef_strobe        (coef_strobe),
    .acquired           (acquired),
    .band_coarse        (band_coarse),
    .busy               (filter_busy),
    .updates            (updates),
    .update_cycles_last (update_cycles_last),
    .update_cycles_max  (update_cycles_max)
  );

  // ---------------------------------------------------------------------------
  // Coefficient and pilot broadcast
  // ---------------------------------------------------------------------------
  coef_bcast u_coef_bcast (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .filter_write     (filter_coef_write),
    .filter_band      (filter_coef_band),
    .filter_kind      (filter_coef_kind),
    .filter_value     (filter_coef_value),
    .filter_strobe    (coef_strobe),
    .manual           (manual),
    .manual_write     (coef_write),
    .manual_gain      (manual_gain),
    .manual_delay     (manual_delay),
    .manual_drift     (manual_drift),
    .pilot_start      (pilot_start),
    .band_load        (band_load),
    .band_gain        (band_gain),
    .band_delay       (band_delay),
    .band_drift       (band_drift),
    .band_pilot_start (band_pilot_start)
  );

  // ---------------------------------------------------------------------------
  // Pass-through bus
  // ---------------------------------------------------------------------------
  logic                        pt_mid_valid;
  logic [255:0]                pt_mid_data;

  pt_pipe u_pt_stage1 (
    .clk       (pipe_clk),
    .rst_n     (pipe_reset_n),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_mid_valid),
    .out_data  (pt_mid_data)
  );

  pt_pipe u_pt_stage2 (
    .clk       (pipe_clk),
    .rst_n     (pipe_reset_n),
    .in_valid  (pt_mid_valid),
    .in_data   (pt_mid_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

endmodule
