// =============================================================================
// ekf_extract.sv : filter measurements from the accumulated sums
// =============================================================================

module ekf_extract (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  input  logic [1:0]      window,
  input  logic [3:0]      coarse,
  input  logic [3:0][7:0] acc_windows,
  output logic            acc_rd_en,
  output logic [1:0]      acc_rd_band,
  output logic [3:0]      acc_rd_index,
  input  logic            acc_rd_valid,
  input  logic [63:0]     acc_rd_data,
  output logic            done,
  output logic [3:0]      fine,
  output logic [3:0]      peak_found,
  output logic            reg_write,
  output logic [1:0]      reg_band,
  output logic [4:0]      reg_addr,
  output logic [31:0]     reg_data
);

  import ekf_pkg::*;

  typedef enum logic [2:0] {
    X_IDLE,
    X_SETUP,
    X_REQUEST,
    X_WAIT,
    X_ACCUMULATE,
    X_CONVERT
  } extract_state_t;

  extract_state_t state;
  logic [1:0]     band;
  logic [3:0]     index;
  logic [2:0]     reads_left;
  logic [2:0]     convert_cycle;
  logic [18:0]    cycles_int;
  logic           band_coarse;
  logic [63:0]    data_q;
  logic signed [65:0] sum_int;
  logic signed [64:0] diff_int;
  logic signed [63:0] peak_value;
  logic [2:0]     peak_index;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic last_convert;

  assign last_convert = (state == X_CONVERT) & (convert_cycle == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= X_IDLE;
    end else begin
      case (state)
        X_IDLE: begin
          if (start) begin
            state <= X_SETUP;
          end
        end
        X_SETUP: begin
          if (coarse[band] | (|acc_windows[band])) begin
            state <= X_REQUEST;
          end else begin
            state <= X_CONVERT;
          end
        end
        X_REQUEST: begin
          state <= X_WAIT;
        end
        X_WAIT: begin
          if (acc_rd_valid) begin
            state <= X_ACCUMULATE;
          end
        end
        X_ACCUMULATE: begin
          if (reads_left == 3'd0) begin
            state <= X_CONVERT;
          end else begin
            state <= X_REQUEST;
          end
        end
        default: begin
          if (last_convert) begin
            state <= (band == 2'd3) ? X_IDLE : X_SETUP;
          end
        end
      endcase
    end
  end

  assign done = last_convert & (band == 2'd3);

  // ---------------------------------------------------------------------------
  // Band, reads and sums
  // ---------------------------------------------------------------------------
  logic setup;
  logic fine_accumulate;
  logic coarse_accumulate;
  logic read_returned;
  logic diff_write;
  logic setup_clock;
  logic read_clock;
  logic sum_clock;
  logic diff_clock;
  logic peak_clock;

  assign setup             = (state == X_SETUP);
  assign fine_accumulate   = (state == X_ACCUMULATE) & ~band_coarse;
  assign coarse_accumulate = (state == X_ACCUMULATE) & band_coarse;
  assign read_returned     = (state == X_WAIT) & acc_rd_valid;
  assign diff_write        = setup | (fine_accumulate & ((index == 4'd0) | (index == 4'd2)));

  always_ff @(posedge clk) begin
    if (state == X_IDLE) begin
      band <= 2'd0;
    end else if (last_convert) begin
      band <= band + 2'd1;
    end

    if (setup) begin
      index      <= coarse[band] ? 4'd3 : 4'd0;
      reads_left <= coarse[band] ? 3'd5 : 3'd3;
    end

    if (state == X_REQUEST) begin
      reads_left <= reads_left - 3'd1;
    end

    if (state == X_ACCUMULATE) begin
      index <= index + 4'd1;
    end
  end

  // Band setup
  clk_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup),
    .test_enable (scan_en),
    .gclk        (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    band_coarse <= coarse[band];
    cycles_int  <= {11'd0, acc_windows[band]} << (4'd8 + {2'b00, window});
  end

  // Read word
  clk_gate u_read_gate (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    data_q <= acc_rd_data;
  end

  // Fine sum and difference
  clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (setup | fine_accumulate),
    .test_enable (scan_en),
    .gclk        (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (setup) begin
      sum_int <= '0;
    end else begin
      sum_int <= sum_int + 66'($signed(data_q));
    end
  end

  clk_gate u_diff_gate (
    .clk         (clk),
    .enable      (diff_write),
    .test_enable (scan_en),
    .gclk        (diff_clock)
  );

  always_ff @(posedge diff_clock) begin
    if (setup) begin
      diff_int <= '0;
    end else if (index == 4'd0) begin
      diff_int <= 65'($signed(data_q));
    end else begin
      diff_int <= diff_int - 65'($signed(data_q));
    end
  end

  // Coarse peak
  // The gate stays open for the whole coarse accumulation and the compare
  // selects the data, to keep the 64-bit compare off the enable path.
  clk_gate u_peak_gate (
    .clk         (clk),
    .enable      (setup | coarse_accumulate),
    .test_enable (scan_en),
    .gclk        (peak_clock)
  );

  always_ff @(posedge peak_clock) begin
    if (setup) begin
      peak_index <= 3'd2;
    end else if ((index == 4'd3) | ($signed(data_q) > peak_value)) begin
      peak_value <= $signed(data_q);
      peak_index <= 3'(index - 4'd3);
    end
  end

  assign acc_rd_en    = (state == X_REQUEST);
  assign acc_rd_band  = band;
  assign acc_rd_index = index;

  // ---------------------------------------------------------------------------
  // Conversion and register writes
  // ---------------------------------------------------------------------------
  logic signed [66:0] convert_in;
  logic [31:0]        converted;
  logic [31:0]        offset;

  always_ff @(posedge clk) begin
    if (state != X_CONVERT) begin
      convert_cycle <= 3'd0;
    end else begin
      convert_cycle <= convert_cycle + 3'd1;
    end
  end

  always_comb begin
    case (convert_cycle)
      3'd0:    convert_in = 67'(cycles_int);
      3'd1:    convert_in = 67'(sum_int);
      default: convert_in = {diff_int, 2'b00};
    endcase
  end

  ekf_int2fp u_int2fp (
    .clk    (clk),
    .value  (convert_in),
    .result (converted)
  );

  // Whole-word delay step of the coarse peak, 4 samples a word
  always_comb begin
    case (peak_index)
      3'd0:    offset = 32'h4100_0000;
      3'd1:    offset = 32'h4080_0000;
      3'd3:    offset = 32'hC080_0000;
      3'd4:    offset = 32'hC100_0000;
      default: offset = 32'h0000_0000;
    endcase
  end

  // A measurement needs a mean pilot amplitude of 8 output steps, an eighth
  // of A_REF, over the window or at the coarse peak. Noise without a pilot
  // stays far below it, and a pilot stays above it through the dip of the
  // gain loop's overshoot.
  logic signed [65:0] floor_int;

  assign floor_int = $signed({44'd0, cycles_int, 3'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine       <= 4'd0;
      peak_found <= 4'd0;
    end else if ((state == X_CONVERT) & (convert_cycle == 3'd0)) begin
      fine[band]       <= ~band_coarse & (|cycles_int) & (sum_int >= floor_int);
      peak_found[band] <= band_coarse & (|cycles_int) & (peak_value >= floor_int);
    end
  end

  assign reg_write = (state == X_CONVERT) & ((convert_cycle == 3'd1) | (convert_cycle >= 3'd5));
  assign reg_band  = band;

  always_comb begin
    case (convert_cycle)
      3'd1:    reg_addr = REG_OFF;
      3'd5:    reg_addr = REG_T;
      3'd6:    reg_addr = REG_S;
      default: reg_addr = REG_D4;
    endcase
  end

  // The whole-word step follows the registered peak check by a cycle
  assign reg_data = (convert_cycle == 3'd1) ? (offset & {32{peak_found[band]}}) : converted;

endmodule
