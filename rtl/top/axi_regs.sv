// =============================================================================
// axi_regs.sv : AXI4-Lite slave and register map
// =============================================================================

module axi_regs
  import langur_pkg::*;
(
  input  logic                        aclk,
  input  logic                        rst_n,
  input  logic                        power_rst_n,
  input  logic                        clk_core,
  input  logic                        scan_en,
  input  logic [AXI_ADDR-1:0]         s_axi_awaddr,
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  output logic [1:0]                  s_axi_bresp,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  input  logic [AXI_ADDR-1:0]         s_axi_araddr,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [3:0]                  band_enable,
  output logic                        filter_enable,
  output logic                        manual,
  output logic [1:0]                  window,
  output logic                        rate_request,
  output logic [7:0]                  settle,
  output logic                        coef_write,
  output logic [3:0][GAIN_BITS-1:0]   manual_gain,
  output logic [3:0][DELAY_BITS-1:0]  manual_delay,
  output logic [3:0][DRIFT_BITS-1:0]  manual_drift,
  input  logic                        rate_current,
  input  logic                        rate_switching,
  input  logic [3:0]                  acquired,
  input  logic [3:0]                  overflow,
  input  logic [3:0]                  adc_reset,
  input  logic [3:0]                  coarse,
  input  logic [3:0]                  underflow,
  input  logic [3:0]                  delay_limit,
  input  logic                        filter_busy,
  input  logic [31:0]                 updates,
  input  logic [15:0]                 update_cycles_last,
  input  logic [15:0]                 update_cycles_max,
  input  logic [3:0][GAIN_BITS-1:0]   applied_gain,
  input  logic [3:0][DELAY_BITS-1:0]  applied_delay,
  input  logic [3:0][DRIFT_BITS-1:0]  applied_drift
);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  // Register groups by address bits 7:6, byte offset bits 1:0 ignored
  localparam logic [1:0] GROUP_MAIN    = 2'd0;
  localparam logic [1:0] GROUP_BAND    = 2'd1;
  localparam logic [1:0] GROUP_APPLIED = 2'd2;
  localparam logic [1:0] GROUP_NONE    = 2'd3;

  localparam logic [1:0] FIELD_GAIN  = 2'd0;
  localparam logic [1:0] FIELD_DELAY = 2'd1;
  localparam logic [1:0] FIELD_DRIFT = 2'd2;

  function automatic logic is_mapped(input logic [AXI_ADDR-1:0] address);
    if (address[11:8] != 4'd0) begin
      return 1'b0;
    end
    if (address[7:6] == GROUP_MAIN) begin
      return address[5] == 1'b0;
    end
    return (address[7:6] != GROUP_NONE) && (address[3:2] != 2'd3);
  endfunction

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------
  logic                awready_q;
  logic                wready_q;
  logic                bvalid_q;
  logic                aw_held;
  logic [AXI_ADDR-1:0] aw_address;
  logic                w_held;
  logic [31:0]         w_data;
  logic [3:0]          w_strobe;
  logic                aw_take;
  logic                w_take;
  logic                write_fire;
  logic                aw_held_next;
  logic                w_held_next;
  logic                bvalid_next;
  logic                write_ok;
  logic                aw_address_clock;
  logic                w_data_clock;

  // The handshake outputs are gated by the reset itself, because their
  // registers clear only on the edge after it arrives and no transfer may
  // complete on that edge.
  assign s_axi_awready = awready_q & rst_n;
  assign s_axi_wready  = wready_q & rst_n;
  assign s_axi_bvalid  = bvalid_q & rst_n;

  assign aw_take      = s_axi_awvalid & s_axi_awready;
  assign w_take       = s_axi_wvalid & s_axi_wready;
  assign write_fire   = aw_held & w_held;
  assign aw_held_next = ~write_fire & (aw_held | aw_take);
  assign w_held_next  = ~write_fire & (w_held | w_take);
  assign bvalid_next  = write_fire | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      bvalid_q      <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      bvalid_q      <= bvalid_next;
      awready_q     <= ~aw_held_next & ~bvalid_next;
      wready_q      <= ~w_held_next & ~bvalid_next;
      if (write_fire) begin
        s_axi_bresp <= is_mapped(aw_address) ? RESP_OKAY : RESP_DECERR;
      end
    end
  end

  clk_gate u_aw_address_gate (
    .clk         (aclk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gclk        (aw_address_clock)
  );

  always_ff @(posedge aw_address_clock) begin
    aw_address <= s_axi_awaddr;
  end

  clk_gate u_w_data_gate (
    .clk         (aclk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gclk        (w_data_clock)
  );

  always_ff @(posedge w_data_clock) begin
    w_data   <= s_axi_wdata;
    w_strobe <= s_axi_wstrb;
  end

  assign write_ok = write_fire & is_mapped(aw_address);

  // ---------------------------------------------------------------------------
  // Read-write registers
  // ---------------------------------------------------------------------------
  logic       write_main;
  logic       write_band;
  logic [5:0] main_word;
  logic [1:0] band_select;
  logic [1:0] field_select;
  logic [3:0] gain_write;
  logic [3:0] delay_write;
  logic [3:0] drift_write;
  logic       settle_write;
  logic       settle_clock;

  assign main_word    = aw_address[7:2];
  assign band_select  = aw_address[5:4];
  assign field_select = aw_address[3:2];
  assign write_main   = write_ok & (aw_address[7:6] == GROUP_MAIN);
  assign write_band   = write_ok & (aw_address[7:6] == GROUP_BAND);
  assign settle_write = write_main & (main_word == REG_SETTLE[7:2]) & w_strobe[0];

  always_comb begin
    for (int band = 0; band < 4; band++) begin
      gain_write[band]  = write_band & (band_select == 2'(band)) & (field_select == FIELD_GAIN);
      delay_write[band] = write_band & (band_select == 2'(band)) & (field_select == FIELD_DELAY);
      drift_write[band] = write_band & (band_select == 2'(band)) & (field_select == FIELD_DRIFT);
    end
  end

  // Fields by byte lane under wstrb
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      band_enable   <= '0;
      filter_enable <= 1'b0;
      manual        <= 1'b0;
      window        <= '0;
      coef_write    <= 1'b0;
    end else begin
      coef_write <= write_main & (main_word == REG_COEF_STROBE[7:2]) & w_strobe[0] & w_data[0];
      if (write_main && main_word == REG_CTRL[7:2] && w_strobe[0]) begin
        band_enable   <= w_data[3:0];
        filter_enable <= w_data[4];
        manual        <= w_data[5];
      end
      if (write_main && main_word == REG_CTRL[7:2] && w_strobe[1]) begin
        window <= w_data[9:8];
      end
    end
  end

  clk_gate u_settle_gate (
    .clk         (aclk),
    .enable      (settle_write | !rst_n),
    .test_enable (scan_en),
    .gclk        (settle_clock)
  );

  always_ff @(posedge settle_clock) begin
    if (!rst_n) begin
      settle <= 8'd16;
    end else begin
      settle <= w_data[7:0];
    end
  end

  // Manual coefficients, one gate per word
  for (genvar band = 0; band < 4; band++) begin : g_manual_gain
    logic gain_clock;

    clk_gate u_gate (
      .clk         (aclk),
      .enable      ((gain_write[band] & (|w_strobe[1:0])) | !rst_n),
      .test_enable (scan_en),
      .gclk        (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
      if (!rst_n) begin
        manual_gain[band] <= GAIN_RESET;
      end else begin
        if (w_strobe[0]) begin
          manual_gain[band][7:0] <= w_data[7:0];
        end
        if (w_strobe[1]) begin
          manual_gain[band][15:8] <= w_data[15:8];
        end
      end
    end
  end

  for (genvar band = 0; band < 4; band++) begin : g_manual_delay
    logic delay_clock;

    clk_gate u_gate (
      .clk         (aclk),
      .enable      ((delay_write[band] & (|w_strobe)) | !rst_n),
      .test_enable (scan_en),
      .gclk        (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
      if (!rst_n) begin
        manual_delay[band] <= DELAY_RESET;
      end else begin
        if (w_strobe[0]) begin
          manual_delay[band][7:0] <= w_data[7:0];
        end
        if (w_strobe[1]) begin
          manual_delay[band][15:8] <= w_data[15:8];
        end
        if (w_strobe[2]) begin
          manual_delay[band][23:16] <= w_data[23:16];
        end
        if (w_strobe[3]) begin
          manual_delay[band][28:24] <= w_data[28:24];
        end
      end
    end
  end

  for (genvar band = 0; band < 4; band++) begin : g_manual_drift
    logic drift_clock;

    clk_gate u_gate (
      .clk         (aclk),
      .enable      ((drift_write[band] & (|w_strobe[1:0])) | !rst_n),
      .test_enable (scan_en),
      .gclk        (drift_clock)
    );

    always_ff @(posedge drift_clock) begin
      if (!rst_n) begin
        manual_drift[band] <= '0;
      end else begin
        if (w_strobe[0]) begin
          manual_drift[band][7:0] <= w_data[7:0];
        end
        if (w_strobe[1]) begin
          manual_drift[band][15:8] <= w_data[15:8];
        end
      end
    end
  end

  // The requested rate survives an AXI reset
  always_ff @(posedge aclk) begin
    if (!power_rst_n) begin
      rate_request <= 1'b1;
    end else if (write_main && main_word == REG_RATE[7:2] && w_strobe[0]) begin
      rate_request <= w_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky status flags
  // ---------------------------------------------------------------------------
  // Each rise of a condition is found in the core domain and held for two
  // core cycles, so that exactly one aclk edge takes it, since aclk edges are
  // every second core edge. A condition may be high or low for a single core
  // cycle and every rise still counts once. The rise finder has no reset, so
  // a condition that lasts across an AXI reset sets nothing afterwards.
  logic [11:0] condition;
  logic [11:0] condition_last;
  logic [11:0] rise;
  logic [11:0] rise_last;
  logic [11:0] rise_event;
  logic [3:0]  overflow_sticky;
  logic [3:0]  underflow_sticky;
  logic [3:0]  limit_sticky;
  logic        clear_status;
  logic [3:0]  clear_overflow;
  logic [3:0]  clear_underflow;
  logic [3:0]  clear_limit;

  assign condition = {delay_limit, underflow, overflow};
  assign rise      = condition & ~condition_last;

  always_ff @(posedge clk_core) begin
    condition_last <= condition;
    rise_last      <= rise;
  end

  assign rise_event      = rise | rise_last;
  assign clear_status    = write_main & (main_word == REG_STATUS[7:2]);
  assign clear_overflow  = w_data[7:4] & {4{clear_status & w_strobe[0]}};
  assign clear_underflow = w_data[19:16] & {4{clear_status & w_strobe[2]}};
  assign clear_limit     = w_data[23:20] & {4{clear_status & w_strobe[2]}};

  // Setting wins over clearing
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      overflow_sticky  <= '0;
      underflow_sticky <= '0;
      limit_sticky     <= '0;
    end else begin
      overflow_sticky  <= (overflow_sticky & ~clear_overflow) | rise_event[3:0];
      underflow_sticky <= (underflow_sticky & ~clear_underflow) | rise_event[7:4];
      limit_sticky     <= (limit_sticky & ~clear_limit) | rise_event[11:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------
  logic                arready_q;
  logic                rvalid_q;
  logic                ar_held;
  logic [AXI_ADDR-1:0] ar_address;
  logic                ar_take;
  logic                rvalid_next;
  logic [31:0]         read_value;
  logic [31:0]         status_value;
  logic [1:0]          read_band;
  logic                ar_address_clock;
  logic                read_data_clock;

  assign s_axi_arready = arready_q & rst_n;
  assign s_axi_rvalid  = rvalid_q & rst_n;

  assign ar_take     = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = ar_held | (s_axi_rvalid & ~s_axi_rready);
  assign read_band   = ar_address[5:4];

  assign status_value = {7'd0, filter_busy, limit_sticky, underflow_sticky, coarse,
                         adc_reset, overflow_sticky, acquired};

  always_comb begin
    read_value = 32'd0;
    if (ar_address[7:6] == GROUP_MAIN) begin
      case (ar_address[5:2])
        4'(REG_ID[5:2]):            read_value = ID_VALUE;
        4'(REG_CTRL[5:2]):          read_value = {22'd0, window, 2'd0, manual, filter_enable, band_enable};
        4'(REG_RATE[5:2]):          read_value = {22'd0, rate_switching, rate_current, 7'd0, rate_request};
        4'(REG_SETTLE[5:2]):        read_value = {24'd0, settle};
        4'(REG_STATUS[5:2]):        read_value = status_value;
        4'(REG_UPDATES[5:2]):       read_value = updates;
        4'(REG_UPDATE_CYCLES[5:2]): read_value = {update_cycles_max, update_cycles_last};
        default:                    read_value = 32'd0;
      endcase
    end else if (ar_address[7:6] == GROUP_BAND) begin
      case (ar_address[3:2])
        FIELD_GAIN:  read_value = {16'd0, manual_gain[read_band]};
        FIELD_DELAY: read_value = {3'd0, manual_delay[read_band]};
        default:     read_value = {16'd0, manual_drift[read_band]};
      endcase
    end else if (ar_address[7:6] == GROUP_APPLIED) begin
      case (ar_address[3:2])
        FIELD_GAIN:  read_value = {16'd0, applied_gain[read_band]};
        FIELD_DELAY: read_value = {3'd0, applied_delay[read_band]};
        default:     read_value = {16'd0, applied_drift[read_band]};
      endcase
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ar_held       <= 1'b0;
      rvalid_q      <= 1'b0;
      arready_q     <= 1'b0;
    end else begin
      ar_held       <= ar_take;
      rvalid_q      <= rvalid_next;
      arready_q     <= ~ar_take & ~rvalid_next;
    end
  end

  clk_gate u_ar_address_gate (
    .clk         (aclk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gclk        (ar_address_clock)
  );

  always_ff @(posedge ar_address_clock) begin
    ar_address <= s_axi_araddr;
  end

  clk_gate u_read_data_gate (
    .clk         (aclk),
    .enable      (ar_held | !rst_n),
    .test_enable (scan_en),
    .gclk        (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (!rst_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rresp <= is_mapped(ar_address) ? RESP_OKAY : RESP_DECERR;
      s_axi_rdata <= is_mapped(ar_address) ? read_value : 32'd0;
    end
  end

endmodule
