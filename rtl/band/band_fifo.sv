// =============================================================================
// band_fifo.sv : adc to core FIFO with Gray pointers
// =============================================================================

module band_fifo
  import langur_pkg::*;
(
  // Write side
  input  logic                adc_clk,
  input  logic                adc_reset,
  input  logic                write_valid,
  input  logic [ADC_WORD-1:0] write_data,
  input  logic                scan_en,

  // Read side
  input  logic                clk_core,
  input  logic                core_reset,
  input  logic                hold,
  input  logic                read_run,
  input  logic                read_flush,
  output logic                read_start,
  output logic                underflow,
  output logic                word_valid,
  output logic [ADC_WORD-1:0] word_data,

  // Writer state in the core domain
  output logic                hold_ack,
  output logic                adc_in_reset,
  output logic                adc_side_reset,
  output logic                overflow
);

  function automatic logic [FIFO_PTR-1:0] to_gray(input logic [FIFO_PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FIFO_PTR-1:0] from_gray(input logic [FIFO_PTR-1:0] gray);
    logic [FIFO_PTR-1:0] value;
    value[FIFO_PTR-1] = gray[FIFO_PTR-1];
    for (int i = FIFO_PTR - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [FIFO_PTR-1:0]  write_ptr;
  logic [FIFO_PTR-1:0]  write_gray_q;
  logic [FIFO_PTR-1:0]  read_ptr;
  logic [FIFO_PTR-1:0]  read_gray_q;
  logic [FIFO_WORD-1:0] memory [FIFO_DEPTH];

  // ---------------------------------------------------------------------------
  // Writer (adc_clk)
  // ---------------------------------------------------------------------------

  logic                hold_sync;
  logic [FIFO_PTR-1:0] read_gray_sync;
  logic [FIFO_PTR-1:0] write_fill;
  logic                read_ptr_zero;
  logic                full;
  logic                running_q;
  logic                running_d;
  logic                restart_q;
  logic                writer_start;
  logic                store;
  logic                write_word;
  logic                write_ptr_clock;
  logic                overflow_q;
  logic                hold_ack_q;
  logic                reset_q;

  sync_2ff u_hold_sync (
    .clk (adc_clk),
    .d   (hold),
    .q   (hold_sync)
  );

  for (genvar i = 0; i < FIFO_PTR; i++) begin : g_read_ptr_sync
    sync_2ff u_sync (
      .clk (adc_clk),
      .d   (read_gray_q[i]),
      .q   (read_gray_sync[i])
    );
  end

  // The writer waits for the reader's pointer to read 0 before it stores,
  // so that a flush or an adc reset always restarts both sides together.
  assign read_ptr_zero = (read_gray_sync == '0);
  assign running_d     = !hold_sync && (running_q || read_ptr_zero);
  assign writer_start  = running_d && !running_q;
  assign store         = running_q && !hold_sync;

  // Fill level as the writer sees it
  assign write_fill = write_ptr - from_gray(read_gray_sync);
  assign full       = (write_fill >= FIFO_PTR'(FIFO_DEPTH));
  assign write_word = store && !full;

  // Write pointer
  clk_gate u_write_ptr_gate (
    .clk         (adc_clk),
    .enable      (write_word || adc_reset || hold_sync),
    .test_enable (scan_en),
    .gclk        (write_ptr_clock)
  );

  always_ff @(posedge write_ptr_clock) begin
    if (adc_reset || hold_sync) begin
      write_ptr    <= '0;
      write_gray_q <= '0;
    end else begin
      write_ptr    <= write_ptr + 1'b1;
      write_gray_q <= to_gray(write_ptr + 1'b1);
    end
  end

  always_ff @(posedge adc_clk) begin
    if (adc_reset) begin
      running_q  <= 1'b0;
      restart_q  <= 1'b1;
      overflow_q <= 1'b0;
    end else begin
      running_q <= running_d;
      if (running_d) begin
        restart_q <= 1'b0;
      end
      if (writer_start) begin
        overflow_q <= 1'b0;
      end else if (store && full) begin
        overflow_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge adc_clk) begin
    hold_ack_q <= hold_sync;
  end

  // The adc reset is registered again so that its crossing starts at a
  // flip-flop
  always_ff @(posedge adc_clk) begin
    reset_q <= adc_reset;
  end

  // Storage, one clock gate a word
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_word
    logic                 word_select;
    logic                 word_clock;
    logic [FIFO_WORD-1:0] word_q;

    assign word_select = write_word && (write_ptr[FIFO_PTR-2:0] == (FIFO_PTR-1)'(i));

    clk_gate u_gate (
      .clk         (adc_clk),
      .enable      (word_select),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_q <= {write_valid, write_data};
    end

    assign memory[i] = word_q;
  end

  // ---------------------------------------------------------------------------
  // Crossings into the core
  // ---------------------------------------------------------------------------

  logic [FIFO_PTR-1:0] write_gray_sync;

  for (genvar i = 0; i < FIFO_PTR; i++) begin : g_write_ptr_sync
    sync_2ff u_sync (
      .clk (clk_core),
      .d   (write_gray_q[i]),
      .q   (write_gray_sync[i])
    );
  end

  sync_2ff u_ack_sync (
    .clk (clk_core),
    .d   (hold_ack_q),
    .q   (hold_ack)
  );

  sync_2ff u_reset_sync (
    .clk (clk_core),
    .d   (restart_q),
    .q   (adc_in_reset)
  );

  sync_2ff u_adc_reset_sync (
    .clk (clk_core),
    .d   (reset_q),
    .q   (adc_side_reset)
  );

  sync_2ff u_overflow_sync (
    .clk (clk_core),
    .d   (overflow_q),
    .q   (overflow)
  );

  // ---------------------------------------------------------------------------
  // Reader (clk_core)
  // ---------------------------------------------------------------------------

  logic [FIFO_PTR-1:0]  read_fill;
  logic                 ready;
  logic                 empty;
  logic                 started_q;
  logic                 pop;
  logic                 read_ptr_clock;
  logic                 underflow_q;
  logic [FIFO_WORD-1:0] read_word;

  assign read_fill  = from_gray(write_gray_sync) - read_ptr;
  assign ready      = (read_fill >= FIFO_PTR'(FIFO_OFFSET));
  assign empty      = (read_fill == '0);
  assign read_start = read_run && !started_q && ready;
  assign pop        = read_run && (started_q || ready) && !empty;

  // The pointer is left alone by the core reset and cleared by the flush,
  // because a writer that has not yet seen hold would read a jump to 0 as
  // a full FIFO.
  clk_gate u_read_ptr_gate (
    .clk         (clk_core),
    .enable      (pop || read_flush),
    .test_enable (scan_en),
    .gclk        (read_ptr_clock)
  );

  always_ff @(posedge read_ptr_clock) begin
    if (read_flush) begin
      read_ptr    <= '0;
      read_gray_q <= '0;
    end else begin
      read_ptr    <= read_ptr + 1'b1;
      read_gray_q <= to_gray(read_ptr + 1'b1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || read_flush) begin
      started_q <= 1'b0;
    end else if (read_start) begin
      started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || read_start) begin
      underflow_q <= 1'b0;
    end else if (read_run && started_q && empty) begin
      underflow_q <= 1'b1;
    end
  end

  assign underflow = underflow_q;

  // Output word, the newest word of the sample window
  assign read_word = memory[read_ptr[FIFO_PTR-2:0]];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pop && read_word[FIFO_WORD-1];
    end
  end

  always_ff @(posedge clk_core) begin
    word_data <= read_word[ADC_WORD-1:0];
  end

endmodule
