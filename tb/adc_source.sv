// =============================================================================
// adc_source.sv : deserializer model of one band
// =============================================================================

`timescale 1ns/1ps

module adc_source
  import langur_pkg::*;
  import langur_model_pkg::*;
#(
  parameter int BAND = 0
) (
  input  bit                  adc_ref,
  input  int                  ref_count,
  input  var realtime         phase,
  input  var realtime         high_time,
  input  var realtime         own_period,
  input  logic                paused,
  input  logic                gaps,
  input  logic                loud_gaps,
  input  logic                fixed,
  input  logic [ADC_WORD-1:0] fixed_word,
  input  int                  pilot_index,
  input  int                  pilot_from,
  input  int                  pilot_level,
  input  int                  common_range,
  input  int                  noise_range,
  output bit                  adc_clk,
  output logic                adc_valid,
  output logic [ADC_WORD-1:0] adc_data,
  output fifo_word_t          last_word,
  output int                  word_count
);

  // ---------------------------------------------------------------------------
  // Signal content
  // ---------------------------------------------------------------------------
  localparam int LOUD_FACTOR  = 3;      // pilot in invalid words with loud_gaps

  logic [PRBS_BITS-1:0] pilot_state;
  int                   gap_run;

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int spread(input int unsigned value, input int range);
    return int'(value % (2 * range + 1)) - range;
  endfunction

  // The pilot runs linearly between chip values at word centres, as a band
  // limited pilot does, so that lane 0 sees a correlation triangle one word
  // wide. The common part is the same in every band, so neighbours correlate.
  function automatic logic [ADC_WORD-1:0] make_word(input int index, input int earlier,
                                                    input int chip, input int later,
                                                    input int level);
    logic [ADC_WORD-1:0] word;
    int sample;
    int side;
    for (int lane = 0; lane < LANES; lane++) begin
      side   = 2 * lane - 3;
      sample = level * ((8 - (side < 0 ? -side : side)) * chip
                        + (side < 0 ? -side * earlier : side * later)) / 8
             + spread(mix(32'(index * 4 + lane) ^ 32'h5A5A_0000), common_range)
             + spread(mix(32'(index * 4 + lane) ^ (32'(BAND + 1) << 24)), noise_range);
      if (sample > 511) sample = 511;
      if (sample < -512) sample = -512;
      word[lane * ADC_BITS +: ADC_BITS] = ADC_BITS'(sample);
    end
    return word;
  endfunction

  // Bursts of one to three missing words, about one word in nine
  function automatic logic next_valid(input int index);
    if (!gaps) begin
      gap_run = 0;
      return 1'b1;
    end
    if (gap_run > 0) begin
      gap_run--;
      return 1'b0;
    end
    if (mix(32'(index) ^ (32'(BAND) << 20) ^ 32'hC0DE_0000) % 9 == 0) begin
      gap_run = int'(mix(32'(index)) % 3);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock and data
  // ---------------------------------------------------------------------------
  // The band clock is the word reference delayed by this band's phase, so
  // word n of every band stands for the same sampling instant. A nonzero
  // own_period models a deserializer at the wrong rate: its clock then runs
  // free and its words are hidden from the checker. While paused is set the
  // clock stays low and the words of those cycles are lost. While fixed is
  // set every word is fixed_word. Words before pilot_from carry no pilot.
  int next_index;
  int chip;
  int last_chip;
  int level;

  initial begin
    adc_clk     = 1'b0;
    adc_valid   = 1'b0;
    adc_data    = '0;
    word_count  = -1;
    pilot_state = PRBS_SEED;
    last_chip   = 1;
    gap_run     = 0;
    last_word   = '0;

    forever begin
      if (own_period == 0.0) begin
        @(posedge adc_ref);
        next_index = ref_count;
        #(phase);
        if (!paused) begin
          adc_clk    = 1'b1;
          last_word  = {adc_valid, adc_data};
          word_count = next_index;
        end
        #(high_time);
      end else begin
        #(own_period / 2.0);
        next_index++;
        adc_clk = 1'b1;
        #(own_period / 2.0);
      end
      adc_clk = 1'b0;

      // Pilot restarts from its seed at the start index of all bands
      if (next_index + 1 == pilot_index) pilot_state = PRBS_SEED;
      chip = prbs_chip(pilot_state);
      level = next_index + 1 >= pilot_from ? pilot_level : 0;
      adc_valid = next_valid(next_index + 1);
      adc_data  = fixed ? fixed_word
                        : make_word(next_index + 1, last_chip, chip, prbs_chip(prbs_next(pilot_state)),
                                    loud_gaps && !adc_valid ? LOUD_FACTOR * level : level);
      last_chip   = chip;
      pilot_state = prbs_next(pilot_state);
    end
  end

endmodule
