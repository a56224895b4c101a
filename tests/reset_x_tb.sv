// =============================================================================
// reset_x_tb.sv : no unknown control output after every reset
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime RESET_TIME = 200ns;
  localparam realtime CHECK_TIME = 3000ns;
  localparam realtime SAMPLE     = 0.05ns;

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

  langur_aln dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The band clocks start at different phases, as forwarded clocks do.
  initial begin
    clk_fast = 1'b0;
    forever begin
      #0.4445ns clk_fast = ~clk_fast;
    end
  end

  initial begin
    clk_slow = 1'b0;
    forever begin
      #0.6667ns clk_slow = ~clk_slow;
    end
  end

  initial begin
    adc_clk_0 = 1'b0;
    forever begin
      #0.4445ns adc_clk_0 = ~adc_clk_0;
    end
  end

  initial begin
    adc_clk_1 = 1'b0;
    #0.11ns;
    forever begin
      #0.4445ns adc_clk_1 = ~adc_clk_1;
    end
  end

  initial begin
    adc_clk_2 = 1'b0;
    #0.23ns;
    forever begin
      #0.4445ns adc_clk_2 = ~adc_clk_2;
    end
  end

  initial begin
    adc_clk_3 = 1'b0;
    #0.37ns;
    forever begin
      #0.4445ns adc_clk_3 = ~adc_clk_3;
    end
  end

  initial begin
    pt_clk = 1'b0;
    forever begin
      #0.5ns pt_clk = ~pt_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #2.5ns scan_clk = ~scan_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------
  // Every input is known, so that an unknown output can only come from a
  // register that its reset leaves unknown.
  assign test_mode     = 1'b0;
  assign scan_en       = 1'b0;
  assign scan_in       = '0;
  assign pilot_start   = 1'b0;
  assign adc_valid_0   = 1'b0;
  assign adc_valid_1   = 1'b0;
  assign adc_valid_2   = 1'b0;
  assign adc_valid_3   = 1'b0;
  assign adc_data_0    = '0;
  assign adc_data_1    = '0;
  assign adc_data_2    = '0;
  assign adc_data_3    = '0;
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

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  initial begin
    core_rst_n  = 1'b0;
    aresetn     = 1'b0;
    adc_rst_n_0 = 1'b0;
    adc_rst_n_1 = 1'b0;
    adc_rst_n_2 = 1'b0;
    adc_rst_n_3 = 1'b0;
    pt_rst_n    = 1'b0;
    #RESET_TIME;
    core_rst_n  = 1'b1;
    aresetn     = 1'b1;
    adc_rst_n_0 = 1'b1;
    adc_rst_n_1 = 1'b1;
    adc_rst_n_2 = 1'b1;
    adc_rst_n_3 = 1'b1;
    pt_rst_n    = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  localparam int OUTPUTS = 18;

  string   names [OUTPUTS] = '{"adc_rate", "aln_valid_0", "aln_valid_1", "aln_valid_2", "aln_valid_3",
                               "pt_out_valid", "clk_core_out", "aclk_out", "s_axi_awready", "s_axi_wready",
                               "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp",
                               "clk_core_out toggles", "aclk_out toggles", "aclk_out divided after AXI reset"};
  int      unknown [OUTPUTS];
  realtime first [OUTPUTS];
  logic    clock_core_seen [2];
  logic    clock_axi_seen [2];

  function automatic logic [OUTPUTS-4:0] states();
    return {$isunknown(adc_rate), $isunknown(aln_valid_0), $isunknown(aln_valid_1), $isunknown(aln_valid_2),
            $isunknown(aln_valid_3), $isunknown(pt_out_valid), $isunknown(clk_core_out), $isunknown(aclk_out),
            $isunknown(s_axi_awready), $isunknown(s_axi_wready), $isunknown(s_axi_bvalid),
            $isunknown(s_axi_bresp), $isunknown(s_axi_arready), $isunknown(s_axi_rvalid),
            $isunknown(s_axi_rresp)};
  endfunction

  // Every aclk_out period that ends with the AXI slave ready, the one that
  // takes it out of reset included, must be two core periods, since the AXI
  // paths are timed so. The power-up reset runs aclk at the core rate.
  int      short_axi_cycles;
  realtime first_short_axi_cycle;

  initial begin
    realtime last_edge;

    short_axi_cycles = 0;
    first_short_axi_cycle = 0;
    last_edge = 0;
    #RESET_TIME;
    while ($realtime < RESET_TIME + CHECK_TIME) begin
      @(posedge aclk_out);
      #SAMPLE;
      if (s_axi_awready === 1'b1 && last_edge > 0 && $realtime - SAMPLE - last_edge < 1.7ns) begin
        if (short_axi_cycles == 0) begin
          first_short_axi_cycle = $realtime;
        end
        short_axi_cycles++;
      end
      last_edge = $realtime - SAMPLE;
    end
  end

  // A clock output stuck at one level is as useless as an unknown one, so
  // each must be seen at both levels.
  initial begin
    logic [OUTPUTS-4:0] seen;
    int failed;

    foreach (unknown[index]) begin
      unknown[index] = 0;
      first[index] = 0;
    end
    clock_core_seen = '{1'b0, 1'b0};
    clock_axi_seen  = '{1'b0, 1'b0};
    #RESET_TIME;
    while ($realtime < RESET_TIME + CHECK_TIME) begin
      seen = states();
      for (int index = 0; index < OUTPUTS - 3; index++) begin
        if (seen[OUTPUTS - 4 - index]) begin
          if (unknown[index] == 0) begin
            first[index] = $realtime;
          end
          unknown[index]++;
        end
      end
      if (clk_core_out === 1'b0) begin
        clock_core_seen[0] = 1'b1;
      end
      if (clk_core_out === 1'b1) begin
        clock_core_seen[1] = 1'b1;
      end
      if (aclk_out === 1'b0) begin
        clock_axi_seen[0] = 1'b1;
      end
      if (aclk_out === 1'b1) begin
        clock_axi_seen[1] = 1'b1;
      end
      #SAMPLE;
    end
    if (!(clock_core_seen[0] && clock_core_seen[1])) begin
      unknown[OUTPUTS - 3] = 1;
      first[OUTPUTS - 3] = RESET_TIME;
    end
    if (!(clock_axi_seen[0] && clock_axi_seen[1])) begin
      unknown[OUTPUTS - 2] = 1;
      first[OUTPUTS - 2] = RESET_TIME;
    end
    if (short_axi_cycles != 0) begin
      unknown[OUTPUTS - 1] = short_axi_cycles;
      first[OUTPUTS - 1] = first_short_axi_cycle;
    end

    // Verdict
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("%s: unknown or stuck in %0d samples, first at %0.3f ns", names[index], unknown[index],
                 first[index] / 1ns);
      end
    end
    if (failed != 0) begin
      $display("RESET-X FAIL %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
      $error("unknown control outputs after reset");
    end else begin
      $display("RESET-X PASS %0d control outputs known for %0.0f ns after reset", OUTPUTS, CHECK_TIME / 1ns);
    end
    $finish;
  end

endmodule
