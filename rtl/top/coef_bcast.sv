// =============================================================================
// coef_bcast.sv : coefficient conversion and equal-latency band broadcast
// =============================================================================

module coef_bcast
  import langur_pkg::*;
  import ekf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             filter_write,
  input  logic [1:0]                       filter_band,
  input  logic [1:0]                       filter_kind,
  input  logic [31:0]                      filter_value,
  input  logic                             filter_strobe,
  input  logic                             manual,
  input  logic                             manual_write,
  input  logic [3:0][GAIN_BITS-1:0]        manual_gain,
  input  logic [3:0][DELAY_BITS-1:0]       manual_delay,
  input  logic [3:0][DRIFT_BITS-1:0]       manual_drift,
  input  logic                             pilot_start,
  output logic [3:0]                       band_load,
  output logic [3:0][GAIN_BITS-1:0]        band_gain,
  output logic [3:0][DELAY_BITS-1:0]       band_delay,
  output logic [3:0][DRIFT_BITS-1:0]       band_drift,
  output logic [3:0]                       band_pilot_start
);

  // ---------------------------------------------------------------------------
  // Converter input
  // ---------------------------------------------------------------------------
  logic        input_valid;
  logic [1:0]  input_band;
  logic [1:0]  input_kind;
  logic [31:0] input_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= filter_write;
    end
    input_band  <= filter_band;
    input_kind  <= filter_kind;
    input_value <= filter_value;
  end

  // ---------------------------------------------------------------------------
  // Converter stage 1: exponent decode
  // ---------------------------------------------------------------------------
  // Every kind is shifted into one 29-bit integer frame. The right shift of
  // the significand, with 30 bits below it, is 155 - fraction bits - exponent
  // (14 fraction bits for the gain, 24 for delay and drift). A negative shift
  // saturates every kind, and one above 29 leaves less than half an LSB.
  logic [7:0]        exponent_field;
  logic [8:0]        exponent;
  logic signed [9:0] right_shift;
  logic              too_large;
  logic              too_small;

  assign exponent_field = input_value[30:23];
  assign exponent       = {1'b0, exponent_field[7:1], exponent_field[0] | ~|exponent_field};
  assign right_shift    = ((input_kind == KIND_GAIN) ? 10'sd141 : 10'sd131) - $signed({1'b0, exponent});
  assign too_large      = right_shift[9];
  assign too_small      = ~right_shift[9] & (right_shift > 10'sd29);

  logic        decode_valid;
  logic [1:0]  decode_band;
  logic [1:0]  decode_kind;
  logic        decode_sign;
  logic        decode_nan;
  logic        decode_large;
  logic [23:0] decode_significand;
  logic [4:0]  decode_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= input_valid;
    end
    decode_band        <= input_band;
    decode_kind        <= input_kind;
    decode_sign        <= input_value[31];
    decode_nan         <= (&exponent_field) & (|input_value[22:0]);
    decode_large       <= too_large;
    decode_significand <= {|exponent_field, input_value[22:0]} & {24{~too_small}};
    decode_shift       <= right_shift[4:0];
  end

  // ---------------------------------------------------------------------------
  // Converter stage 2: align
  // ---------------------------------------------------------------------------
  logic [53:0] aligned;

  assign aligned = {decode_significand, 30'd0} >> decode_shift;

  logic        align_valid;
  logic [1:0]  align_band;
  logic [1:0]  align_kind;
  logic        align_sign;
  logic        align_nan;
  logic        align_large;
  logic [28:0] align_whole;
  logic        align_guard;
  logic        align_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= decode_valid;
    end
    align_band   <= decode_band;
    align_kind   <= decode_kind;
    align_sign   <= decode_sign;
    align_nan    <= decode_nan;
    align_large  <= decode_large;
    align_whole  <= aligned[53:25];
    align_guard  <= aligned[24];
    align_sticky <= |aligned[23:0];
  end

  // ---------------------------------------------------------------------------
  // Converter stage 3: round to nearest even
  // ---------------------------------------------------------------------------
  logic        round_valid;
  logic [1:0]  round_band;
  logic [1:0]  round_kind;
  logic        round_sign;
  logic        round_nan;
  logic        round_large;
  logic [29:0] magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= align_valid;
    end
    round_band  <= align_band;
    round_kind  <= align_kind;
    round_sign  <= align_sign;
    round_nan   <= align_nan;
    round_large <= align_large;
    magnitude   <= {1'b0, align_whole} + {29'd0, align_guard & (align_sticky | align_whole[0])};
  end

  // ---------------------------------------------------------------------------
  // Converter stage 4: saturate
  // ---------------------------------------------------------------------------
  logic [GAIN_BITS-1:0]   gain_value;
  logic [DELAY_BITS-1:0]  delay_value;
  logic [DRIFT_BITS-1:0]  drift_value;

  // Unsigned Q2.14, negative to 0
  always_comb begin
    if (round_nan | round_sign) begin
      gain_value = '0;
    end else if (round_large | (|magnitude[29:16])) begin
      gain_value = 16'hFFFF;
    end else begin
      gain_value = magnitude[15:0];
    end
  end

  // Samples with 24 fraction bits, clamped to 0 .. 16.0
  always_comb begin
    if (round_nan | round_sign) begin
      delay_value = '0;
    end else if (round_large | (magnitude > 30'(DELAY_MAX))) begin
      delay_value = DELAY_MAX;
    end else begin
      delay_value = magnitude[28:0];
    end
  end

  // Signed, 2^-24 samples per core cycle
  always_comb begin
    if (round_nan) begin
      drift_value = '0;
    end else if (round_sign) begin
      drift_value = (round_large | (magnitude > 30'h0000_8000)) ? 16'h8000 : 16'(-magnitude[15:0]);
    end else begin
      drift_value = (round_large | (magnitude > 30'h0000_7FFF)) ? 16'h7FFF : magnitude[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Converter stage 5: shadow write
  // ---------------------------------------------------------------------------
  // The value and a one-hot write select are registered first, because the
  // shadows sit next to the band registers, away from the converter.
  logic [3:0][2:0]            shadow_select;
  logic [GAIN_BITS-1:0]       gain_q;
  logic [DELAY_BITS-1:0]      delay_q;
  logic [DRIFT_BITS-1:0]      drift_q;
  logic [3:0][GAIN_BITS-1:0]  shadow_gain;
  logic [3:0][DELAY_BITS-1:0] shadow_delay;
  logic [3:0][DRIFT_BITS-1:0] shadow_drift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_select <= '0;
    end else begin
      for (int band = 0; band < 4; band++) begin
        shadow_select[band] <= {3{round_valid & (round_band == 2'(band))}}
                             & {round_kind == KIND_DRIFT, round_kind == KIND_DELAY, round_kind == KIND_GAIN};
      end
    end
    gain_q  <= gain_value;
    delay_q <= delay_value;
    drift_q <= drift_value;
  end

  // Shadows, one gate per band and kind
  for (genvar band = 0; band < 4; band++) begin : g_shadow_gain
    logic gain_clock;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (shadow_select[band][0]),
      .test_enable (scan_en),
      .gclk        (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
      shadow_gain[band] <= gain_q;
    end
  end

  for (genvar band = 0; band < 4; band++) begin : g_shadow_delay
    logic delay_clock;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (shadow_select[band][1]),
      .test_enable (scan_en),
      .gclk        (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
      shadow_delay[band] <= delay_q;
    end
  end

  for (genvar band = 0; band < 4; band++) begin : g_shadow_drift
    logic drift_clock;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (shadow_select[band][2]),
      .test_enable (scan_en),
      .gclk        (drift_clock)
    );

    always_ff @(posedge drift_clock) begin
      shadow_drift[band] <= drift_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Strobes
  // ---------------------------------------------------------------------------
  logic       write_seen;
  logic       manual_strobe;
  logic       pilot_level;
  logic       pilot_seen;
  logic       pilot_pulse;
  logic [3:0] take_manual;
  logic [3:0] take_filter;
  logic       pilot_q;

  // A COEF_STROBE write is one aclk cycle long, two core cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= manual_write;
    end
  end

  assign manual_strobe = manual_write & ~write_seen;

  sync_2ff u_pilot_sync (
    .clk (clk),
    .d   (pilot_start),
    .q   (pilot_level)
  );

  // Follows the level through a core reset, so that no edge is made up
  always_ff @(posedge clk) begin
    pilot_seen <= pilot_level;
  end

  assign pilot_pulse = pilot_level & ~pilot_seen;

  // ---------------------------------------------------------------------------
  // Stage 1: select the strobe and its source
  // ---------------------------------------------------------------------------
  // One copy per band, so that each select drives one band's register set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_manual <= '0;
      take_filter <= '0;
      pilot_q     <= 1'b0;
    end else begin
      take_manual <= {4{manual & manual_strobe}};
      take_filter <= {4{~manual & filter_strobe}};
      pilot_q     <= pilot_pulse;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: one register set per band
  // ---------------------------------------------------------------------------
  // These registers hold the last broadcast values, which the APPLIED
  // registers read back. The manual values are taken a cycle after the
  // strobe, when no AXI write can have changed them yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_load        <= '0;
      band_pilot_start <= '0;
    end else begin
      band_load        <= take_manual | take_filter;
      band_pilot_start <= {4{pilot_q}};
    end
  end

  for (genvar band = 0; band < 4; band++) begin : g_band
    logic band_clock;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (take_manual[band] | take_filter[band] | !rst_n),
      .test_enable (scan_en),
      .gclk        (band_clock)
    );

    always_ff @(posedge band_clock) begin
      if (!rst_n) begin
        band_gain[band]  <= GAIN_RESET;
        band_delay[band] <= DELAY_RESET;
        band_drift[band] <= '0;
      end else if (take_manual[band]) begin
        band_gain[band]  <= manual_gain[band];
        band_delay[band] <= manual_delay[band];
        band_drift[band] <= manual_drift[band];
      end else begin
        band_gain[band]  <= shadow_gain[band];
        band_delay[band] <= shadow_delay[band];
        band_drift[band] <= shadow_drift[band];
      end
    end
  end

endmodule
