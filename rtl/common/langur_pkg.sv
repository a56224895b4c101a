// =============================================================================
// langur_pkg.sv : shared widths, formats and register map
// =============================================================================

package langur_pkg;

  // ---------------------------------------------------------------------------
  // Band data
  // ---------------------------------------------------------------------------
  localparam int LANES        = 4;
  localparam int ADC_BITS     = 10;
  localparam int ADC_WORD     = LANES * ADC_BITS;        // 40
  localparam int FIFO_WORD    = ADC_WORD + 1;            // valid and four samples
  localparam int FIFO_DEPTH   = 16;
  localparam int FIFO_PTR     = 5;
  localparam int FIFO_OFFSET  = 4;
  localparam int ALN_BITS     = 12;
  localparam int ALN_WORD     = LANES * ALN_BITS;        // 48
  localparam int WINDOW_WORDS = 6;
  localparam int TAP_ORIGIN   = 17;                      // window slot of lane 0 at zero delay

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------
  localparam int GAIN_BITS    = 16;                      // unsigned Q2.14
  localparam int DELAY_BITS   = 29;                      // word 3, lane 2, fraction 24
  localparam int FRAC_BITS    = 24;
  localparam int DRIFT_BITS   = 16;                      // signed, 2^-24 samples per cycle
  localparam int MU_BITS      = 12;                      // Farrow fraction used
  localparam logic [DELAY_BITS-1:0] DELAY_MAX   = 29'h1000_0000;  // 16.0 samples
  localparam logic [DELAY_BITS-1:0] DELAY_RESET = 29'h0800_0000;  //  8.0 samples
  localparam logic [GAIN_BITS-1:0]  GAIN_RESET  = 16'h4000;       //  1.0

  // ---------------------------------------------------------------------------
  // Correlation
  // ---------------------------------------------------------------------------
  localparam int CORR_LAGS    = 8;
  localparam int SUM_BITS     = 40;
  localparam int SUMS         = CORR_LAGS + 3;
  localparam int COARSE_LAGS  = 5;                       // pilot at -2 .. +2 words
  localparam int PRBS_BITS    = 15;                      // x^15 + x^14 + 1

  // ---------------------------------------------------------------------------
  // AXI4-Lite register map (byte addresses)
  // ---------------------------------------------------------------------------
  localparam int AXI_ADDR     = 12;
  localparam logic [31:0] ID_VALUE = 32'h4C41_4C4E;     // "LALN"

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_RATE          = 12'h008;
  localparam logic [11:0] REG_SETTLE        = 12'h00C;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_UPDATES       = 12'h014;
  localparam logic [11:0] REG_UPDATE_CYCLES = 12'h018;
  localparam logic [11:0] REG_COEF_STROBE   = 12'h01C;
  localparam logic [11:0] REG_BAND_BASE     = 12'h040;   // + 0x10 * band
  localparam logic [11:0] REG_APPLIED_BASE  = 12'h080;   // + 0x10 * band

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
