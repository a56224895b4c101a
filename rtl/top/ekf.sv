// =============================================================================
// ekf.sv : per-band Kalman filter sequencer and datapath
// =============================================================================

module ekf
  import ekf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [1:0]        cfg_window,
  input  logic [3:0]        acc_ready,
  input  logic [3:0]        acc_coarse,
  output logic              acc_swap,
  output logic [3:0]        coarse_applied,
  input  logic [3:0][7:0]   acc_windows,
  output logic              acc_rd_en,
  output logic [1:0]        acc_rd_band,
  output logic [3:0]        acc_rd_index,
  input  logic              acc_rd_valid,
  input  logic [63:0]       acc_rd_data,
  output logic              coef_write,
  output logic [1:0]        coef_band,
  output logic [1:0]        coef_kind,
  output logic [31:0]       coef_value,
  output logic              coef_strobe,
  output logic [3:0]        acquired,
  input  logic [3:0]        band_coarse,
  output logic              busy,
  output logic [31:0]       updates,
  output logic [15:0]       update_cycles_last,
  output logic [15:0]       update_cycles_max
);

  // ---------------------------------------------------------------------------
  // Constant tables
  // ---------------------------------------------------------------------------
  localparam logic [7:0] SEED_TABLE [64] = '{
    8'hFC, 8'hF4, 8'hED, 8'hE5, 8'hDE, 8'hD7, 8'hD1, 8'hCA,
    8'hC4, 8'hBE, 8'hB8, 8'hB2, 8'hAC, 8'hA7, 8'hA1, 8'h9C,
    8'h97, 8'h92, 8'h8D, 8'h88, 8'h84, 8'h7F, 8'h7B, 8'h76,
    8'h72, 8'h6E, 8'h6A, 8'h66, 8'h62, 8'h5E, 8'h5B, 8'h57,
    8'h54, 8'h50, 8'h4D, 8'h49, 8'h46, 8'h43, 8'h40, 8'h3D,
    8'h3A, 8'h37, 8'h34, 8'h31, 8'h2E, 8'h2B, 8'h29, 8'h26,
    8'h23, 8'h21, 8'h1E, 8'h1C, 8'h19, 8'h17, 8'h15, 8'h12,
    8'h10, 8'h0E, 8'h0B, 8'h09, 8'h07, 8'h05, 8'h03, 8'h01
  };

  // Covariance offsets P00 P01 P02 P03 P11 P12 P13 P22 P23 P33
  localparam logic [31:0] COV_INIT [16] = '{
    32'h3C80_0000, 32'h0, 32'h0, 32'h0, 32'h4080_0000, 32'h0, 32'h0, 32'h2680_0000,
    32'h0, 32'h2B80_0000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  // State offsets XG XD XGD XDD A_REF R_G R_D Q_G Q_D Q_GD Q_DD P0_C
  localparam logic [31:0] STATE_INIT [16] = '{
    32'h3F80_0000, 32'h4100_0000, 32'h0, 32'h0, 32'h4280_0000, 32'h3900_0000,
    32'h3B80_0000, 32'h2B80_0000, 32'h2D80_0000, 32'h0D80_0000, 32'h1280_0000,
    32'h3F80_0000, 32'h0, 32'h0, 32'h0, 32'h0
  };

  // Reciprocal seed
  function automatic logic [31:0] seed(input logic [31:17] value);
    return {value[31], 8'(8'd253 - value[30:23]), SEED_TABLE[value[22:17]], 15'd0};
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    S_INIT,
    S_IDLE,
    S_SWAP,
    S_EXTRACT,
    S_RUN,
    S_DRAIN,
    S_STROBE
  } seq_state_t;

  seq_state_t  state;
  logic [8:0]  slot;
  logic [5:0]  init_count;
  logic [3:0]  drain_count;
  logic        extract_done;
  logic [3:0]  fine;
  logic [3:0]  peak_found;
  logic [3:0]  coarse;
  logic [1:0]  window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_INIT;
    end else begin
      case (state)
        S_INIT: begin
          if (init_count == 6'd63) begin
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (enable & (|acc_ready)) begin
            state <= S_SWAP;
          end
        end
        S_SWAP: begin
          state <= S_EXTRACT;
        end
        S_EXTRACT: begin
          if (extract_done) begin
            state <= S_RUN;
          end
        end
        S_RUN: begin
          if (slot == 9'(4 * STEPS - 1)) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (drain_count == 4'd10) begin
            state <= S_STROBE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 6'd0;
    end else if (state == S_INIT) begin
      init_count <= init_count + 6'd1;
    end

    if (state != S_RUN) begin
      slot <= 9'd0;
    end else begin
      slot <= slot + 9'd1;
    end

    if (state != S_DRAIN) begin
      drain_count <= 4'd0;
    end else begin
      drain_count <= drain_count + 4'd1;
    end

    // Bank contents as corr_accum swaps them
    if (acc_swap) begin
      coarse <= acc_coarse & acc_ready;
      window <= cfg_window;
    end
  end

  // Registered copy of state S_SWAP, so that corr_accum sees a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_swap <= 1'b0;
    end else begin
      acc_swap <= (state == S_IDLE) & enable & (|acc_ready);
    end
  end

  assign busy = (state != S_IDLE);

  // ---------------------------------------------------------------------------
  // Extraction
  // ---------------------------------------------------------------------------
  logic        extract_write;
  logic [1:0]  extract_band;
  logic [4:0]  extract_addr;
  logic [31:0] extract_data;

  ekf_extract u_extract (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (acc_swap),
    .window       (window),
    .coarse       (coarse),
    .acc_windows  (acc_windows),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_band  (acc_rd_band),
    .acc_rd_index (acc_rd_index),
    .acc_rd_valid (acc_rd_valid),
    .acc_rd_data  (acc_rd_data),
    .done         (extract_done),
    .fine         (fine),
    .peak_found   (peak_found),
    .reg_write    (extract_write),
    .reg_band     (extract_band),
    .reg_addr     (extract_addr),
    .reg_data     (extract_data)
  );

  // ---------------------------------------------------------------------------
  // Fetch, then the class check one cycle later
  // ---------------------------------------------------------------------------
  micro_word_t fetched;
  micro_word_t fetched_q;
  logic [1:0]  fetch_band_q;
  logic        fetch_valid_q;
  logic        execute;

  ekf_microcode u_microcode (
    .step (slot[8:2]),
    .word (fetched)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= (state == S_RUN);
    end
    fetched_q    <= fetched;
    fetch_band_q <= slot[1:0];
  end

  assign execute = fetch_valid_q
                 & ((fetched_q.op_class == CLASS_ALL)
                  | ((fetched_q.op_class == CLASS_FINE) & fine[fetch_band_q])
                  | ((fetched_q.op_class == CLASS_COARSE) & coarse[fetch_band_q]));

  source_t     issue_source [3];
  logic [2:0]  issue_negate;
  logic [3:0]  issue_cov_addr;
  logic [3:0]  issue_state_addr;
  logic        issue_cov_read;
  logic        issue_state_read;
  logic        issue_reg_write;
  logic [4:0]  issue_reg_addr;
  memory_t     issue_mem_write;
  logic [3:0]  issue_mem_addr;
  logic [1:0]  issue_band;
  logic        issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_cov_read   <= 1'b0;
      issue_state_read <= 1'b0;
    end else begin
      issue_valid      <= execute;
      issue_cov_read   <= execute & ((fetched_q.a.source == SRC_COV)
                                   | (fetched_q.b.source == SRC_COV)
                                   | (fetched_q.c.source == SRC_COV));
      issue_state_read <= execute & ((fetched_q.a.source == SRC_STATE)
                                   | (fetched_q.b.source == SRC_STATE)
                                   | (fetched_q.c.source == SRC_STATE));
    end
    issue_source     <= '{fetched_q.a.source, fetched_q.b.source, fetched_q.c.source};
    issue_negate     <= {fetched_q.c.negate, fetched_q.b.negate, fetched_q.a.negate};
    issue_cov_addr   <= fetched_q.cov_addr;
    issue_state_addr <= fetched_q.state_addr;
    issue_reg_write  <= fetched_q.reg_write;
    issue_reg_addr   <= fetched_q.reg_addr;
    issue_mem_write  <= fetched_q.mem_write;
    issue_mem_addr   <= fetched_q.mem_addr;
    issue_band       <= fetch_band_q;
  end

  // ---------------------------------------------------------------------------
  // Operand and write-back pipeline
  // ---------------------------------------------------------------------------
  localparam int WRITEBACK = 8;

  logic [WRITEBACK:1]      tag_valid;
  logic [WRITEBACK:1][1:0] tag_band;
  logic [WRITEBACK:1]      tag_reg_write;
  logic [WRITEBACK:1][4:0] tag_reg_addr;
  memory_t                 tag_mem_write [WRITEBACK:1];
  logic [WRITEBACK:1][3:0] tag_mem_addr;
  source_t                 operand_source [3];
  logic [2:0]              operand_negate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[WRITEBACK-1:1], issue_valid};
    end
    tag_band         <= {tag_band[WRITEBACK-1:1], issue_band};
    tag_reg_write    <= {tag_reg_write[WRITEBACK-1:1], issue_reg_write};
    tag_reg_addr     <= {tag_reg_addr[WRITEBACK-1:1], issue_reg_addr};
    tag_mem_addr     <= {tag_mem_addr[WRITEBACK-1:1], issue_mem_addr};
    tag_mem_write[1] <= issue_mem_write;
    for (int i = 2; i <= WRITEBACK; i++) begin
      tag_mem_write[i] <= tag_mem_write[i-1];
    end
    operand_source <= issue_source;
    operand_negate <= issue_negate;
  end

  logic        writeback;
  logic [1:0]  writeback_band;
  logic        writeback_cov;
  logic        writeback_state;
  logic [31:0] result;

  assign writeback       = tag_valid[WRITEBACK];
  assign writeback_band  = tag_band[WRITEBACK];
  assign writeback_cov   = writeback & (tag_mem_write[WRITEBACK] == MEM_COV);
  assign writeback_state = writeback & (tag_mem_write[WRITEBACK] == MEM_STATE);

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  logic        init_write;
  logic        cov_ce;
  logic        cov_we;
  logic [7:0]  cov_addr;
  logic [31:0] cov_wdata;
  logic [31:0] cov_rdata;
  logic        state_ce;
  logic        state_we;
  logic [7:0]  state_addr;
  logic [31:0] state_wdata;
  logic [31:0] state_rdata;

  assign init_write = (state == S_INIT);

  // The program never reads a memory in the cycle of its write-back, so a
  // write simply takes the port.
  always_comb begin
    cov_ce      = init_write | writeback_cov | issue_cov_read;
    cov_we      = init_write | writeback_cov;
    cov_addr    = {issue_band, 2'b00, issue_cov_addr};
    cov_wdata   = result;
    state_ce    = init_write | writeback_state | issue_state_read;
    state_we    = init_write | writeback_state;
    state_addr  = {issue_band, 2'b00, issue_state_addr};
    state_wdata = result;
    if (init_write) begin
      cov_addr    = {init_count[5:4], 2'b00, init_count[3:0]};
      cov_wdata   = COV_INIT[init_count[3:0]];
      state_addr  = {init_count[5:4], 2'b00, init_count[3:0]};
      state_wdata = STATE_INIT[init_count[3:0]];
    end
    if (writeback_cov) begin
      cov_addr = {writeback_band, 2'b00, tag_mem_addr[WRITEBACK]};
    end
    if (writeback_state) begin
      state_addr = {writeback_band, 2'b00, tag_mem_addr[WRITEBACK]};
    end
  end

  sram_1p_256x32 u_cov_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cov_ce),
    .we      (cov_we),
    .addr    (cov_addr),
    .wdata   (cov_wdata),
    .rdata   (cov_rdata)
  );

  sram_1p_256x32 u_state_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (state_ce),
    .we      (state_we),
    .addr    (state_addr),
    .wdata   (state_wdata),
    .rdata   (state_rdata)
  );

  // ---------------------------------------------------------------------------
  // Working registers
  // ---------------------------------------------------------------------------
  logic [31:0]          registers [4][REGISTERS];
  logic                 write_result;
  logic [3:0]           write_band;
  logic [REGISTERS-1:0] write_row;

  // Write-back row, decoded a cycle ahead from the tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_result <= 1'b0;
    end else begin
      write_result <= tag_valid[WRITEBACK-1] & tag_reg_write[WRITEBACK-1];
    end
    write_band <= 4'b0001 << tag_band[WRITEBACK-1];
    write_row  <= REGISTERS'(1) << tag_reg_addr[WRITEBACK-1];
  end

  // One clock gate a word
  for (genvar b = 0; b < 4; b++) begin : g_band
    for (genvar i = 0; i < REGISTERS; i++) begin : g_word
      logic        result_write;
      logic        word_write;
      logic        word_clock;
      logic [31:0] word_q;

      assign result_write = write_result & write_band[b] & write_row[i];
      assign word_write   = result_write | (extract_write & (extract_band == 2'(b)) & (extract_addr == 5'(i)));

      clk_gate u_gate (
        .clk         (clk),
        .enable      (word_write),
        .test_enable (scan_en),
        .gclk        (word_clock)
      );

      // Each word is a register of its own, read through the array, so that
      // the words on their 64 gated clocks are not taken for one memory.
      always_ff @(posedge word_clock) begin
        if (result_write) begin
          word_q <= result;
        end else begin
          word_q <= extract_data;
        end
      end

      assign registers[b][i] = word_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Register read in the issue cycle
  // ---------------------------------------------------------------------------
  // The band and the register number of each operand are decoded while the
  // class is checked, so the read is a plain AND-OR of 64 words. A result
  // written back in the issue cycle is taken from the FMA output instead,
  // which keeps the rule that an operation two steps later sees it.
  logic [3:0]                read_band;
  logic [2:0][REGISTERS-1:0] read_row;
  logic [2:0]                read_bypass;
  logic [2:0][4:0]           fetched_index;
  logic [2:0][31:0]          register_read;
  logic [2:0][31:0]          register_q;

  assign fetched_index = {fetched_q.c.index, fetched_q.b.index, fetched_q.a.index};

  always_ff @(posedge clk) begin
    read_band <= 4'b0001 << fetch_band_q;
    for (int k = 0; k < 3; k++) begin
      read_row[k]    <= REGISTERS'(1) << fetched_index[k];
      read_bypass[k] <= tag_valid[WRITEBACK-1] & tag_reg_write[WRITEBACK-1]
                      & (tag_band[WRITEBACK-1] == fetch_band_q)
                      & (tag_reg_addr[WRITEBACK-1] == fetched_index[k]);
    end
  end

  always_comb begin
    register_read = '0;
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < REGISTERS; i++) begin
          register_read[k] = register_read[k] | (registers[b][i] & {32{read_band[b] & read_row[k][i]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      register_q[k] <= read_bypass[k] ? result : register_read[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Operand select and FMA
  // ---------------------------------------------------------------------------
  logic        operand_valid;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;

  assign operand_valid = tag_valid[1];

  function automatic logic [31:0] select(input source_t source, input logic negate,
                                         input logic [31:0] register_value,
                                         input logic [31:0] cov_word,
                                         input logic [31:0] state_word);
    logic [31:0] value;
    case (source)
      SRC_REG:   value = register_value;
      SRC_COV:   value = cov_word;
      SRC_STATE: value = state_word;
      SRC_ONE:   value = FP_ONE;
      SRC_SEED:  value = seed(register_value[31:17]);
      default:   value = 32'h0;
    endcase
    return {value[31] ^ negate, value[30:0]};
  endfunction

  assign fma_a = select(operand_source[0], operand_negate[0], register_q[0], cov_rdata, state_rdata);
  assign fma_b = select(operand_source[1], operand_negate[1], register_q[1], cov_rdata, state_rdata);
  assign fma_c = select(operand_source[2], operand_negate[2], register_q[2], cov_rdata, state_rdata);

  fp32_fma u_fma (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (operand_valid),
    .a        (fma_a),
    .b        (fma_b),
    .c        (fma_c),
    .result   (result)
  );

  // ---------------------------------------------------------------------------
  // Coefficients to the broadcast
  // ---------------------------------------------------------------------------
  // Every write-back to state word XG or to register XD or XDD is passed on
  // with the result, so the broadcast converts each value as it is written
  // and holds the last one. Register XD holds XGD for a few steps first,
  // which the later write of XD replaces long before the strobe.
  logic [4:0] next_reg_addr;
  logic       next_gain;

  assign next_reg_addr = tag_reg_addr[WRITEBACK-1];
  assign next_gain     = (tag_mem_write[WRITEBACK-1] == MEM_STATE) & (tag_mem_addr[WRITEBACK-1] == STATE_XG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
    end else begin
      coef_write <= tag_valid[WRITEBACK-1]
                  & (next_gain
                   | (tag_reg_write[WRITEBACK-1] & ((next_reg_addr == REG_XD) | (next_reg_addr == REG_XDD))));
    end
    coef_band <= tag_band[WRITEBACK-1];
    if (next_gain) begin
      coef_kind <= KIND_GAIN;
    end else if (next_reg_addr == REG_XD) begin
      coef_kind <= KIND_DELAY;
    end else begin
      coef_kind <= KIND_DRIFT;
    end
  end

  assign coef_value = result;

  // ---------------------------------------------------------------------------
  // Strobe and status
  // ---------------------------------------------------------------------------
  logic        load_outputs;
  logic [15:0] cycle_count;
  logic [15:0] cycles_done;
  logic [3:0]  band_coarse_q;
  logic [3:0]  coarse_start;

  assign load_outputs = (state == S_DRAIN) & (drain_count == 4'd10);
  assign cycles_done  = cycle_count + {15'd0, ~&cycle_count};
  assign coarse_start = band_coarse & ~band_coarse_q;
  assign coef_strobe  = (state == S_STROBE);

  // The accumulators hold back fine windows after each applied coarse step
  assign coarse_applied = coarse & {4{coef_strobe}};

  // The comparison with the maximum is registered a cycle ahead. In the
  // cycle before the load the count is still running, so the flag holds
  // whether the load's count is at or above the maximum, which is the same
  // test as the load's cycles_done above it, also when the count saturates.
  logic        new_maximum;
  logic [31:0] updates_next;

  always_ff @(posedge clk) begin
    new_maximum <= (cycles_done >= update_cycles_max);
  end

  // The increment is made a cycle ahead, to keep the 32-bit carry off the
  // load. Loads are hundreds of cycles apart, so it is always current.
  always_ff @(posedge clk) begin
    updates_next <= updates + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else if (state == S_IDLE) begin
      cycle_count <= 16'd1;
    end else begin
      cycle_count <= cycles_done;
    end
  end

  // Update count and last length
  logic updates_clock;

  clk_gate u_updates_gate (
    .clk         (clk),
    .enable      (load_outputs | !rst_n),
    .test_enable (scan_en),
    .gclk        (updates_clock)
  );

  always_ff @(posedge updates_clock) begin
    if (!rst_n) begin
      updates            <= 32'd0;
      update_cycles_last <= 16'd0;
    end else begin
      updates            <= updates_next;
      update_cycles_last <= cycles_done;
    end
  end

  // Longest update
  logic maximum_clock;

  clk_gate u_maximum_gate (
    .clk         (clk),
    .enable      ((load_outputs & new_maximum) | !rst_n),
    .test_enable (scan_en),
    .gclk        (maximum_clock)
  );

  always_ff @(posedge maximum_clock) begin
    if (!rst_n) begin
      update_cycles_max <= 16'd0;
    end else begin
      update_cycles_max <= cycles_done;
    end
  end

  // A coarse step without a pilot peak, or one that lands after the band has
  // stopped or reloaded again, does not make the band acquired
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_coarse_q <= 4'd0;
      acquired      <= 4'd0;
    end else begin
      band_coarse_q <= band_coarse;
      acquired      <= (acquired | (coarse & peak_found & ~band_coarse_q & {4{load_outputs}})) & ~coarse_start;
    end
  end

endmodule
