// =============================================================================
// sample_window.sv : six-word history and tap selection
// =============================================================================

module sample_window
  import langur_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                core_reset,

  // Newest word, straight from the FIFO output register
  input  logic                                word_valid,
  input  logic [ADC_WORD-1:0]                 word_data,
  input  logic [DELAY_BITS-1:0]               delay,

  // Seven samples cover the four taps of every lane
  output logic [LANES+2:0][ADC_BITS-1:0]      taps,
  output logic [MU_BITS-1:0]                  fraction,
  output logic                                taps_valid
);

  localparam int OLDER = WINDOW_WORDS - 1;

  logic [OLDER-1:0][ADC_WORD-1:0]              older_data;
  logic [OLDER-1:0]                            older_valid;
  logic [31:0][ADC_BITS-1:0]                   samples;
  logic [WINDOW_WORDS-1:0]                     word_valids;

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    older_data <= {word_data, older_data[OLDER-1:1]};
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      older_valid <= '0;
    end else begin
      older_valid <= {word_valid, older_valid[OLDER-1:1]};
    end
  end

  // Padded to 32 samples, so that every tap index reads a defined value
  assign samples     = {{(32 - WINDOW_WORDS * LANES) * ADC_BITS{1'b0}}, word_data, older_data};
  assign word_valids = {word_valid, older_valid};

  // ---------------------------------------------------------------------------
  // Tap selection
  // ---------------------------------------------------------------------------

  logic [FRAC_BITS-1:0] fraction_bits;
  logic [MU_BITS-1:0]   mu;
  logic [4:0]           tap_index;
  logic                 window_valid;

  assign fraction_bits = delay[FRAC_BITS-1:0];
  assign tap_index     = delay[DELAY_BITS-1:FRAC_BITS] + 5'(fraction_bits != '0);
  assign mu            = MU_BITS'((-fraction_bits) >> (FRAC_BITS - MU_BITS));

  // Words that hold a tap for each tap index, from the first tap of lane 0
  // to the last tap of lane 3. A table keeps the index arithmetic off the
  // path to the valid flag.
  typedef logic [WINDOW_WORDS-1:0] word_mask_t;

  function automatic word_mask_t tap_words(input int index);
    word_mask_t mask;
    mask = '0;
    for (int i = 0; i < WINDOW_WORDS; i++) begin
      if (4 * i + 3 >= TAP_ORIGIN - 1 - index && 4 * i <= TAP_ORIGIN + LANES + 1 - index) begin
        mask[i] = 1'b1;
      end
    end
    return mask;
  endfunction

  word_mask_t needed_words [32];
  word_mask_t needed;

  for (genvar index = 0; index < 32; index++) begin : g_needed
    assign needed_words[index] = tap_words(index);
  end

  assign needed       = needed_words[tap_index];
  assign window_valid = &(word_valids | ~needed);

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < LANES + 3; s++) begin
      taps[s] <= samples[5'(TAP_ORIGIN - 1 + s) - tap_index];
    end
    fraction <= mu;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= window_valid;
    end
  end

endmodule
