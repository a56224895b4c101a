// =============================================================================
// coef_bcast.sv : coefficient conversion and equal-latency band broadcast
// =============================================================================

module coef_bcast
  import langur_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             filter_strobe,
  input  logic [3:0][31:0]                 filter_gain,
  input  logic [3:0][31:0]                 filter_delay,
  input  logic [3:0][31:0]                 filter_drift,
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
  // FP32 to fixed point
  // ---------------------------------------------------------------------------
  // Returns the magnitude times 2^frac_bits, rounded to nearest even, with
  // bit 30 set when it needs more than width bits (infinity included).
  function automatic logic [30:0] scaled_magnitude(input logic [30:0] value,
                                                   input int          frac_bits,
                                                   input int          width);
    logic [7:0]        exponent;
    logic [23:0]       mantissa;
    logic signed [9:0] shift;
    logic [54:0]       wide;
    logic [29:0]       whole;
    logic              round_up;

    exponent = value[30:23];
    mantissa = {exponent != 8'd0, value[22:0]};
    shift    = $signed({2'b00, (exponent == 8'd0) ? 8'd1 : exponent}) - 10'(150 - frac_bits);

    if (shift > 10'(width - 24)) begin
      return {1'b1, 30'd0};
    end
    if (shift < -10'sd25) begin
      return 31'd0;
    end

    // The mask keeps the shifter no wider than the format needs
    wide     = {31'd0, mantissa} << (shift + 10'sd25);
    whole    = wide[54:25] & 30'((64'd1 << width) - 64'd1);
    round_up = wide[24] & ((|wide[23:0]) | whole[0]);
    return {1'b0, whole} + {30'd0, round_up};
  endfunction

  function automatic logic is_nan(input logic [30:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  // Unsigned Q2.14
  function automatic logic [GAIN_BITS-1:0] to_gain(input logic [31:0] value);
    logic [30:0] magnitude;
    magnitude = scaled_magnitude(value[30:0], 14, GAIN_BITS);
    if (is_nan(value[30:0]) || value[31]) begin
      return '0;
    end
    if (magnitude > 31'h0000_FFFF) begin
      return 16'hFFFF;
    end
    return magnitude[GAIN_BITS-1:0];
  endfunction

  // Samples with 24 fraction bits, 0 to 16.0
  function automatic logic [DELAY_BITS-1:0] to_delay(input logic [31:0] value);
    logic [30:0] magnitude;
    magnitude = scaled_magnitude(value[30:0], FRAC_BITS, DELAY_BITS);
    if (is_nan(value[30:0]) || value[31]) begin
      return '0;
    end
    if (magnitude > 31'(DELAY_MAX)) begin
      return DELAY_MAX;
    end
    return magnitude[DELAY_BITS-1:0];
  endfunction

  // Signed, 2^-24 samples per core cycle
  function automatic logic [DRIFT_BITS-1:0] to_drift(input logic [31:0] value);
    logic [30:0] magnitude;
    magnitude = scaled_magnitude(value[30:0], FRAC_BITS, DRIFT_BITS);
    if (is_nan(value[30:0])) begin
      return '0;
    end
    if (value[31]) begin
      return (magnitude > 31'h0000_8000) ? 16'h8000 : 16'(-magnitude[DRIFT_BITS-1:0]);
    end
    return (magnitude > 31'h0000_7FFF) ? 16'h7FFF : magnitude[DRIFT_BITS-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Strobes
  // ---------------------------------------------------------------------------
  logic                      write_seen;
  logic                      manual_strobe;
  logic                      pilot_level;
  logic                      pilot_seen;
  logic                      pilot_pulse;
  logic                      load_q;
  logic                      pilot_q;
  logic [3:0][GAIN_BITS-1:0]  gain_q;
  logic [3:0][DELAY_BITS-1:0] delay_q;
  logic [3:0][DRIFT_BITS-1:0] drift_q;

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
  // Stage 1: select and convert
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q  <= 1'b0;
      pilot_q <= 1'b0;
    end else begin
      load_q  <= manual ? manual_strobe : filter_strobe;
      pilot_q <= pilot_pulse;
    end
    for (int band = 0; band < 4; band++) begin
      gain_q[band]  <= manual ? manual_gain[band]  : to_gain(filter_gain[band]);
      delay_q[band] <= manual ? manual_delay[band] : to_delay(filter_delay[band]);
      drift_q[band] <= manual ? manual_drift[band] : to_drift(filter_drift[band]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: one register set per band
  // ---------------------------------------------------------------------------
  // These registers hold the last broadcast values, which the APPLIED
  // registers read back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_load        <= '0;
      band_pilot_start <= '0;
      band_gain        <= {4{GAIN_RESET}};
      band_delay       <= {4{DELAY_RESET}};
      band_drift       <= '0;
    end else begin
      band_load        <= {4{load_q}};
      band_pilot_start <= {4{pilot_q}};
      if (load_q) begin
        band_gain  <= gain_q;
        band_delay <= delay_q;
        band_drift <= drift_q;
      end
    end
  end

endmodule
