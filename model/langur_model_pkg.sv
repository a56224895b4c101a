// =============================================================================
// langur_model_pkg.sv : bit-exact reference model of the aligner
// =============================================================================

package langur_model_pkg;

  import langur_pkg::*;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef logic [FIFO_WORD-1:0]                    fifo_word_t;
  typedef logic [WINDOW_WORDS-1:0][FIFO_WORD-1:0]  window_t;      // word 0 oldest
  typedef logic [DELAY_BITS-1:0]                   delay_t;
  typedef logic [GAIN_BITS-1:0]                    gain_t;
  typedef logic signed [DRIFT_BITS-1:0]            drift_t;
  typedef logic [ALN_WORD-1:0]                     aln_word_t;

  typedef struct packed {
    gain_t  gain;
    delay_t delay;
    drift_t drift;
  } coef_t;

  localparam coef_t COEF_RESET = '{gain: GAIN_RESET, delay: DELAY_RESET, drift: '0};

  // ---------------------------------------------------------------------------
  // Delay accumulator
  // ---------------------------------------------------------------------------
  function automatic delay_t delay_clamp(input longint value);
    if (value < 0) return '0;
    if (value > longint'(DELAY_MAX)) return DELAY_MAX;
    return delay_t'(value);
  endfunction

  function automatic delay_t delay_step(input delay_t delay, input drift_t drift);
    return delay_clamp(longint'(delay) + longint'(drift));
  endfunction

  function automatic int tap_shift(input delay_t delay);
    return 4 * int'(delay[28:26]) + int'(delay[25:24]) + int'(delay[23:0] != 0);
  endfunction

  function automatic int farrow_fraction(input delay_t delay);
    logic [FRAC_BITS-1:0] mu;
    mu = FRAC_BITS'((1 << FRAC_BITS) - int'(delay[23:0]));
    return int'(mu[FRAC_BITS-1 -: MU_BITS]);
  endfunction

  // ---------------------------------------------------------------------------
  // Sample window
  // ---------------------------------------------------------------------------
  function automatic int window_sample(input window_t window, input int index);
    logic signed [ADC_BITS-1:0] sample;
    sample = window[index / LANES][(index % LANES) * ADC_BITS +: ADC_BITS];
    return int'(sample);
  endfunction

  // Output valid when every window word holding one of the 16 taps was valid
  function automatic logic window_valid(input window_t window, input delay_t delay);
    int shift;
    logic valid;
    shift = tap_shift(delay);
    valid = 1'b1;
    for (int w = (16 - shift) / 4; w <= (22 - shift) / 4; w++)
      valid &= window[w][ADC_WORD];
    return valid;
  endfunction

  // ---------------------------------------------------------------------------
  // Farrow interpolator and gain
  // ---------------------------------------------------------------------------
  function automatic longint farrow(input longint a, input longint b, input longint c,
                                    input longint d, input longint m);
    longint c3;
    longint c2;
    longint c1;
    longint t2;
    longint t1;
    longint v;

    c3 = -a + 3 * b - 3 * c + d;
    c2 = 3 * a - 6 * b + 3 * c;
    c1 = -2 * a - 3 * b + 6 * c - d;

    t2 = c2 + ((c3 * m) >>> 12);
    t1 = c1 + ((t2 * m) >>> 12);
    v  = 6 * b + ((t1 * m) >>> 12);
    return (v * 2731 + 2048) >>> 12;
  endfunction

  function automatic logic [ALN_BITS-1:0] apply_gain(input longint y, input gain_t gain);
    longint scaled;
    scaled = (y * longint'(gain) + 8192) >>> 14;
    if (scaled > 2047) scaled = 2047;
    if (scaled < -2048) scaled = -2048;
    return ALN_BITS'(scaled);
  endfunction

  // ---------------------------------------------------------------------------
  // Aligned word
  // ---------------------------------------------------------------------------
  function automatic aln_word_t band_word(input window_t window, input delay_t delay,
                                          input gain_t gain);
    aln_word_t word;
    int shift;
    int m;
    int k;

    shift = tap_shift(delay);
    m     = farrow_fraction(delay);
    for (int lane = 0; lane < LANES; lane++) begin
      k = TAP_ORIGIN + lane - shift;
      word[lane * ALN_BITS +: ALN_BITS] = apply_gain(
        farrow(window_sample(window, k - 1), window_sample(window, k),
               window_sample(window, k + 1), window_sample(window, k + 2), m),
        gain);
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Pilot generator
  // ---------------------------------------------------------------------------
  // The state holds the next 15 bits b(n) .. b(n+14), b(n) in bit 0, so that
  // b(n+15) = b(n+1) xor b(n) and the seed gives 15 chips of -1 first.
  localparam logic [PRBS_BITS-1:0] PRBS_SEED = '1;

  function automatic logic [PRBS_BITS-1:0] prbs_next(input logic [PRBS_BITS-1:0] state);
    return {state[1] ^ state[0], state[PRBS_BITS-1:1]};
  endfunction

  // Chip of the current state: +1 for a bit of 0, -1 for 1
  function automatic int prbs_chip(input logic [PRBS_BITS-1:0] state);
    return state[0] ? -1 : 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Correlation sums of one window
  // ---------------------------------------------------------------------------
  // Histories are indexed by core cycle. x_valid marks valid aligned words,
  // neighbour_valid marks nbr_in_valid. Sums come in shipping order.
  function automatic void window_sums(
      input  int     x[],
      input  bit     x_valid[],
      input  int     chip[],
      input  int     neighbour[],
      input  bit     neighbour_valid[],
      input  int     start,
      input  int     length,
      input  int     offset,
      input  int     lags,
      input  bit     coarse,
      output longint sums[]);
    sums = new[lags + 3];
    foreach (sums[i]) sums[i] = 0;

    for (int t = start; t < start + length; t++) begin
      if (!x_valid[t]) continue;

      // Pilot early, on time and late
      for (int i = 0; i < 3; i++)
        sums[i] += longint'(x[t]) * chip[t - offset + 1 - i];

      // Neighbour lags, or the wide pilot search in a coarse window
      if (coarse) begin
        for (int i = 0; i < COARSE_LAGS && i < lags; i++)
          sums[3 + i] += longint'(x[t]) * chip[t - offset + 2 - i];
      end else begin
        for (int k = 0; k < lags; k++) begin
          int source;
          source = t - k + lags / 2;
          if (neighbour_valid[source])
            sums[3 + k] += longint'(x[t]) * neighbour[source];
        end
      end
    end

    foreach (sums[i]) sums[i] = longint'($signed(SUM_BITS'(sums[i])));
  endfunction

  // ---------------------------------------------------------------------------
  // IEEE 754 binary32 fused multiply-add, round to nearest even
  // ---------------------------------------------------------------------------
  localparam int                  FMA_WIDTH = 640;
  localparam logic [31:0]         FP32_QNAN = 32'h7FC0_0000;
  typedef logic [FMA_WIDTH-1:0]   wide_t;

  function automatic bit fp32_is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  // Significand and exponent of its least significant bit
  function automatic void fp32_unpack(input logic [31:0] x, output logic [23:0] significand,
                                      output int exponent);
    if (x[30:23] == 0) begin
      significand = {1'b0, x[22:0]};
      exponent    = -149;
    end else begin
      significand = {1'b1, x[22:0]};
      exponent    = int'(x[30:23]) - 150;
    end
  endfunction

  // Rounds sign * magnitude * 2^exponent to binary32
  function automatic logic [31:0] fp32_round(input logic sign, input wide_t magnitude,
                                             input int exponent);
    int    top;
    int    shift;
    int    biased;
    wide_t kept;
    wide_t rest;
    logic  guard;
    logic  sticky;

    if (magnitude == 0) return {sign, 31'd0};

    top = 0;
    for (int i = FMA_WIDTH - 1; i >= 0; i--) begin
      if (magnitude[i]) begin
        top = i;
        break;
      end
    end

    // Keep 24 bits, or fewer where the result is subnormal
    shift = top - 23;
    if (exponent + shift < -149) shift = -149 - exponent;

    if (shift > 0) begin
      kept   = magnitude >> shift;
      rest   = magnitude & ((wide_t'(1) << shift) - 1);
      guard  = rest[shift - 1];
      sticky = (rest & ((wide_t'(1) << (shift - 1)) - 1)) != 0;
      if (guard && (sticky || kept[0])) kept = kept + 1;
    end else begin
      kept = magnitude << (-shift);
    end

    if (kept[24]) begin
      kept  = kept >> 1;
      shift = shift + 1;
    end

    biased = kept[23] ? exponent + shift + 150 : 0;
    if (biased >= 255) return {sign, 8'hFF, 23'd0};
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  function automatic logic [31:0] fp32_fma(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c);
    logic        product_sign;
    logic [23:0] a_significand;
    logic [23:0] b_significand;
    logic [23:0] c_significand;
    int          a_exponent;
    int          b_exponent;
    int          c_exponent;
    int          product_exponent;
    int          base;
    wide_t       product;
    wide_t       addend;

    // Special operands
    product_sign = a[31] ^ b[31];
    if (fp32_is_nan(a) || fp32_is_nan(b) || fp32_is_nan(c)) return FP32_QNAN;
    if ((fp32_is_inf(a) && b[30:0] == 0) || (fp32_is_inf(b) && a[30:0] == 0)) return FP32_QNAN;
    if (fp32_is_inf(a) || fp32_is_inf(b)) begin
      if (fp32_is_inf(c) && c[31] != product_sign) return FP32_QNAN;
      return {product_sign, 8'hFF, 23'd0};
    end
    if (fp32_is_inf(c)) return c;

    // Exact product and addend on a common exponent
    fp32_unpack(a, a_significand, a_exponent);
    fp32_unpack(b, b_significand, b_exponent);
    fp32_unpack(c, c_significand, c_exponent);
    product          = wide_t'(48'(a_significand) * 48'(b_significand));
    product_exponent = a_exponent + b_exponent;

    if (product == 0 && c_significand == 0)
      return {product_sign & c[31], 31'd0};

    base    = product_exponent < c_exponent ? product_exponent : c_exponent;
    product = product << (product_exponent - base);
    addend  = wide_t'(c_significand) << (c_exponent - base);

    // Signed sum, where an exact zero is +0 under round to nearest
    if (product_sign == c[31]) return fp32_round(product_sign, product + addend, base);
    if (product > addend) return fp32_round(product_sign, product - addend, base);
    if (product < addend) return fp32_round(c[31], addend - product, base);
    return 32'd0;
  endfunction

  // ---------------------------------------------------------------------------
  // FP32 to fixed point
  // ---------------------------------------------------------------------------
  // Rounds x * 2^frac_bits to the nearest integer, ties to even, and
  // saturates it to the field. NaN gives 0.
  function automatic longint fp32_to_fixed(input logic [31:0] x, input int frac_bits,
                                           input int width, input bit is_signed);
    logic [23:0] significand;
    int          exponent;
    longint      low;
    longint      high;
    longint      magnitude;
    int          shift;
    logic [63:0] rest;

    low  = is_signed ? -(longint'(1) << (width - 1)) : 0;
    high = is_signed ? (longint'(1) << (width - 1)) - 1 : (longint'(1) << width) - 1;
    if (fp32_is_nan(x)) return 0;
    if (fp32_is_inf(x)) return x[31] ? low : high;

    fp32_unpack(x, significand, exponent);
    shift = exponent + frac_bits;
    if (shift >= 40) return x[31] ? low : high;
    if (shift >= 0) begin
      magnitude = longint'(significand) << shift;
    end else if (shift > -64) begin
      magnitude = longint'(significand) >> (-shift);
      rest      = 64'(significand) << (64 + shift);
      if (rest[63] && (rest[62:0] != 0 || magnitude[0])) magnitude++;
    end else begin
      magnitude = 0;
    end

    if (x[31]) magnitude = -magnitude;
    if (magnitude < low) return low;
    if (magnitude > high) return high;
    return magnitude;
  endfunction

  function automatic coef_t coef_from_fp32(input logic [31:0] gain, input logic [31:0] delay,
                                           input logic [31:0] drift);
    coef_t coef;
    coef.gain  = GAIN_BITS'(fp32_to_fixed(gain, 14, GAIN_BITS, 1'b0));
    coef.delay = DELAY_BITS'(fp32_to_fixed(delay, FRAC_BITS, DELAY_BITS, 1'b0));
    coef.drift = DRIFT_BITS'(fp32_to_fixed(drift, FRAC_BITS, DRIFT_BITS, 1'b1));
    return coef;
  endfunction

  // ---------------------------------------------------------------------------
  // Filter update of one band
  // ---------------------------------------------------------------------------
  localparam logic [31:0] FP32_ONE   = 32'h3F80_0000;
  localparam logic [31:0] FP32_ZERO  = 32'h0000_0000;
  localparam logic [31:0] FP32_NZERO = 32'h8000_0000;

  // Covariance words
  localparam int P00 = 0;
  localparam int P01 = 1;
  localparam int P02 = 2;
  localparam int P03 = 3;
  localparam int P11 = 4;
  localparam int P12 = 5;
  localparam int P13 = 6;
  localparam int P22 = 7;
  localparam int P23 = 8;
  localparam int P33 = 9;

  // State words
  localparam int S_XG   = 0;
  localparam int S_XD   = 1;
  localparam int S_XGD  = 2;
  localparam int S_XDD  = 3;
  localparam int S_AREF = 4;
  localparam int S_RG   = 5;
  localparam int S_RD   = 6;
  localparam int S_QG   = 7;
  localparam int S_QD   = 8;
  localparam int S_QGD  = 9;
  localparam int S_QDD  = 10;
  localparam int S_P0C  = 11;

  typedef logic [31:0] word_t;

  typedef struct {
    word_t cov   [16];
    word_t state [16];
  } filter_band_t;

  // Sums of the filter bank of one band
  typedef struct {
    int     windows;
    bit     coarse;
    longint early;
    longint on_time;
    longint late;
    longint lags [COARSE_LAGS];
  } filter_sums_t;

  // A measurement asks for a mean pilot amplitude of 2^3 output steps, over
  // the whole window or at the coarse peak
  localparam int FLOOR_LOG = 3;

  function automatic longint filter_cycles(input filter_sums_t sums, input int window_log);
    return longint'(sums.windows) << (8 + window_log);
  endfunction

  // Smallest lag index whose sum is at least every other
  function automatic int coarse_peak(input filter_sums_t sums);
    int peak;
    peak = 0;
    for (int k = 1; k < COARSE_LAGS; k++)
      if (sums.lags[k] > sums.lags[peak]) peak = k;
    return peak;
  endfunction

  function automatic bit fine_valid(input filter_sums_t sums, input int window_log);
    longint cycles;
    cycles = filter_cycles(sums, window_log);
    return !sums.coarse && sums.windows > 0
        && sums.early + sums.on_time + sums.late >= (cycles << FLOOR_LOG);
  endfunction

  // A coarse band that finds no peak keeps its delay and is not acquired
  function automatic bit peak_found(input filter_sums_t sums, input int window_log);
    longint cycles;
    cycles = filter_cycles(sums, window_log);
    return sums.coarse && sums.windows > 0 && sums.lags[coarse_peak(sums)] >= (cycles << FLOOR_LOG);
  endfunction

  function automatic filter_band_t filter_initial();
    filter_band_t band;
    foreach (band.cov[i]) band.cov[i] = FP32_ZERO;
    foreach (band.state[i]) band.state[i] = FP32_ZERO;
    band.state[S_XG]   = 32'h3F80_0000;
    band.state[S_XD]   = 32'h4100_0000;
    band.state[S_AREF] = 32'h4280_0000;
    band.state[S_RG]   = 32'h3900_0000;
    band.state[S_RD]   = 32'h3B80_0000;
    band.state[S_QG]   = 32'h2B80_0000;
    band.state[S_QD]   = 32'h2D80_0000;
    band.state[S_QGD]  = 32'h0D80_0000;
    band.state[S_QDD]  = 32'h1280_0000;
    band.state[S_P0C]  = 32'h3F80_0000;
    band.cov[P00]      = 32'h3C80_0000;
    band.cov[P11]      = 32'h4080_0000;
    band.cov[P22]      = 32'h2680_0000;
    band.cov[P33]      = 32'h2B80_0000;
    return band;
  endfunction

  // Integer to FP32, round to nearest even
  function automatic word_t fp32_from_int(input longint value);
    wide_t magnitude;
    if (value == 0) return FP32_ZERO;
    magnitude = wide_t'(value < 0 ? -value : value);
    return fp32_round(value < 0, magnitude, 0);
  endfunction

  function automatic word_t seed(input word_t x);
    logic [7:0] table_value;
    int         i;
    i = int'(x[22:17]);
    table_value = 8'((512 * (127 - 2 * i) + 129 + 2 * i) / (2 * (129 + 2 * i)));
    return {x[31], 8'((253 - int'(x[30:23])) % 256), table_value, 15'd0};
  endfunction

  function automatic word_t negate(input word_t x);
    return {~x[31], x[30:0]};
  endfunction

  function automatic word_t copy(input word_t x);
    return fp32_fma(x, FP32_ONE, FP32_NZERO);
  endfunction

  // Runs the program of one band with the coefficients it broadcasts
  function automatic void filter_update(inout filter_band_t band, input filter_sums_t sums,
                                        input int window_log, output word_t gain,
                                        output word_t delay, output word_t drift);
    bit     fine;
    int     peak;
    longint cycles;
    longint s_int;
    longint d_int;
    word_t  t, s, d4, off;
    word_t  xgd, xdd, h22, h23, h33, xg, xd, c03, a0, a1, a2, e1s, c02, c13, c00, c11;
    word_t  r1s, vg, c01, c12, e2s, e1g, rs, r1g, u, yd, w, e2g, yg, rvg;
    word_t  kg0, kg1, kg2, kg3, vd, e1d, r1d, e2d, rvd, kd0, kd1, kd2, kd3;
    word_t  offsets [COARSE_LAGS] = '{32'h4100_0000, 32'h4080_0000, 32'h0000_0000,
                                      32'hC080_0000, 32'hC100_0000};

    // Extraction
    cycles = filter_cycles(sums, window_log);
    s_int  = 0;
    d_int  = 0;
    peak   = coarse_peak(sums);
    if (!sums.coarse && sums.windows > 0) begin
      s_int = sums.early + sums.on_time + sums.late;
      d_int = 4 * (sums.early - sums.late);
    end
    fine = fine_valid(sums, window_log);
    t    = fp32_from_int(cycles);
    s    = fp32_from_int(s_int);
    d4   = fp32_from_int(d_int);
    off  = peak_found(sums, window_log) ? offsets[peak] : FP32_ZERO;

    // Prediction
    xgd = copy(band.state[S_XGD]);
    xdd = copy(band.state[S_XDD]);
    h22 = copy(band.cov[P22]);
    h23 = copy(band.cov[P23]);
    h33 = copy(band.cov[P33]);
    xg  = fp32_fma(t, xgd, band.state[S_XG]);
    band.state[S_XG] = xg;
    xd  = fp32_fma(t, xdd, band.state[S_XD]);
    band.state[S_XD] = xd;
    c03 = fp32_fma(t, h23, band.cov[P03]);
    band.cov[P03] = c03;
    if (sums.coarse) begin
      xd = fp32_fma(off, FP32_ONE, xd);
      band.state[S_XD] = xd;
    end
    band.cov[P22] = fp32_fma(t, band.state[S_QGD], h22);
    a1  = fp32_fma(t, c03, band.cov[P01]);
    band.cov[P33] = fp32_fma(t, band.state[S_QDD], h33);
    a0  = fp32_fma(t, band.state[S_QG], band.cov[P00]);
    if (fine) e1s = fp32_fma(negate(s), seed(s), FP32_ONE);
    a2  = fp32_fma(t, band.state[S_QD], band.cov[P11]);
    a0  = fp32_fma(t, band.cov[P02], a0);
    a2  = fp32_fma(t, band.cov[P13], a2);
    c02 = fp32_fma(t, h22, band.cov[P02]);
    band.cov[P02] = c02;
    c13 = fp32_fma(t, h33, band.cov[P13]);
    band.cov[P13] = c13;
    c00 = fp32_fma(t, c02, a0);
    band.cov[P00] = c00;
    c11 = fp32_fma(t, c13, a2);
    band.cov[P11] = c11;
    if (sums.coarse) begin
      band.cov[P11] = copy(band.state[S_P0C]);
      band.cov[P13] = fp32_fma(FP32_ZERO, FP32_ZERO, FP32_ZERO);
    end
    if (fine) begin
      r1s = fp32_fma(seed(s), e1s, seed(s));
      vg  = fp32_fma(c00, FP32_ONE, band.state[S_RG]);
    end
    c01 = fp32_fma(t, band.cov[P12], a1);
    band.cov[P01] = c01;
    c12 = fp32_fma(t, h23, band.cov[P12]);
    band.cov[P12] = c12;
    if (sums.coarse) begin
      band.cov[P01] = fp32_fma(FP32_ZERO, FP32_ZERO, FP32_ZERO);
      band.cov[P12] = fp32_fma(FP32_ZERO, FP32_ZERO, FP32_ZERO);
    end

    // Measurements and the gain update
    if (fine) begin
      e2s = fp32_fma(negate(s), r1s, FP32_ONE);
      e1g = fp32_fma(negate(vg), seed(vg), FP32_ONE);
      rs  = fp32_fma(r1s, e2s, r1s);
      r1g = fp32_fma(seed(vg), e1g, seed(vg));
      u   = fp32_fma(t, rs, FP32_NZERO);
      yd  = fp32_fma(d4, rs, FP32_NZERO);
      w   = fp32_fma(u, band.state[S_AREF], negate(FP32_ONE));
      e2g = fp32_fma(negate(vg), r1g, FP32_ONE);
      yg  = fp32_fma(xg, w, FP32_NZERO);
      rvg = fp32_fma(r1g, e2g, r1g);
      kg0 = fp32_fma(c00, rvg, FP32_NZERO);
      kg1 = fp32_fma(c01, rvg, FP32_NZERO);
      kg2 = fp32_fma(c02, rvg, FP32_NZERO);
      kg3 = fp32_fma(c03, rvg, FP32_NZERO);
      xg  = fp32_fma(kg0, yg, xg);
      band.state[S_XG] = xg;
      xd  = fp32_fma(kg1, yg, xd);
      band.state[S_XD] = xd;
      xdd = fp32_fma(kg3, yg, xdd);
      band.state[S_XDD] = xdd;
      c11 = fp32_fma(negate(kg1), c01, band.cov[P11]);
      band.cov[P11] = c11;
      c12 = fp32_fma(negate(kg1), c02, band.cov[P12]);
      band.cov[P12] = c12;
      band.state[S_XGD] = fp32_fma(kg2, yg, band.state[S_XGD]);
      vd  = fp32_fma(c11, FP32_ONE, band.state[S_RD]);
      c13 = fp32_fma(negate(kg1), c03, band.cov[P13]);
      band.cov[P13] = c13;
      band.cov[P22] = fp32_fma(negate(kg2), c02, band.cov[P22]);
      e1d = fp32_fma(negate(vd), seed(vd), FP32_ONE);
      band.cov[P23] = fp32_fma(negate(kg2), c03, band.cov[P23]);
      band.cov[P33] = fp32_fma(negate(kg3), c03, band.cov[P33]);
      r1d = fp32_fma(seed(vd), e1d, seed(vd));
      band.cov[P00] = fp32_fma(negate(kg0), c00, band.cov[P00]);
      c01 = fp32_fma(negate(kg0), c01, band.cov[P01]);
      band.cov[P01] = c01;
      e2d = fp32_fma(negate(vd), r1d, FP32_ONE);
      band.cov[P02] = fp32_fma(negate(kg0), c02, band.cov[P02]);
      band.cov[P03] = fp32_fma(negate(kg0), c03, band.cov[P03]);
      rvd = fp32_fma(r1d, e2d, r1d);

      // Delay update
      kd0 = fp32_fma(c01, rvd, FP32_NZERO);
      kd1 = fp32_fma(c11, rvd, FP32_NZERO);
      kd2 = fp32_fma(c12, rvd, FP32_NZERO);
      kd3 = fp32_fma(c13, rvd, FP32_NZERO);
      xg  = fp32_fma(kd0, yd, xg);
      band.state[S_XG] = xg;
      xd  = fp32_fma(kd1, yd, xd);
      band.state[S_XD] = xd;
      xdd = fp32_fma(kd3, yd, xdd);
      band.state[S_XDD] = xdd;
      band.cov[P00] = fp32_fma(negate(kd0), c01, band.cov[P00]);
      band.cov[P02] = fp32_fma(negate(kd0), c12, band.cov[P02]);
      band.state[S_XGD] = fp32_fma(kd2, yd, band.state[S_XGD]);
      band.cov[P03] = fp32_fma(negate(kd0), c13, band.cov[P03]);
      band.cov[P22] = fp32_fma(negate(kd2), c12, band.cov[P22]);
      band.cov[P23] = fp32_fma(negate(kd2), c13, band.cov[P23]);
      band.cov[P33] = fp32_fma(negate(kd3), c13, band.cov[P33]);
      band.cov[P01] = fp32_fma(negate(kd1), c01, band.cov[P01]);
      band.cov[P11] = fp32_fma(negate(kd1), c11, band.cov[P11]);
      band.cov[P12] = fp32_fma(negate(kd1), c12, band.cov[P12]);
      band.cov[P13] = fp32_fma(negate(kd1), c13, band.cov[P13]);
    end

    gain  = xg;
    delay = xd;
    drift = xdd;
  endfunction

endpackage
