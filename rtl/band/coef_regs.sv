// =============================================================================
// coef_regs.sv : coefficient pin registers and aligned gain
// =============================================================================

module coef_regs
  import langur_pkg::*;
#(
  parameter int GAIN_STAGES = 9
) (
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Coefficient pins
  input  logic                  coef_load,
  input  logic [GAIN_BITS-1:0]  coef_gain,
  input  logic [DELAY_BITS-1:0] coef_delay,
  input  logic [DRIFT_BITS-1:0] coef_drift,

  // To the delay accumulator
  output logic                  load,
  output logic [DELAY_BITS-1:0] load_delay,
  output logic [DRIFT_BITS-1:0] load_drift,

  // Gain of the word that the interpolators finish in the next cycle
  output logic [GAIN_BITS-1:0]  gain
);

  logic [GAIN_BITS-1:0] load_gain;
  logic [GAIN_BITS-1:0] gain_q;
  logic                 gain_clock;
  logic [GAIN_BITS-1:0] gain_pipe [GAIN_STAGES];

  // Pin registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      load <= 1'b0;
    end else begin
      load <= coef_load;
    end
  end

  always_ff @(posedge clk_core) begin
    load_gain  <= coef_gain;
    load_delay <= coef_delay;
    load_drift <= coef_drift;
  end

  // Gain, loaded in the same cycle as the delay
  clk_gate u_gain_gate (
    .clk         (clk_core),
    .enable      (load || core_reset),
    .test_enable (scan_en),
    .gclk        (gain_clock)
  );

  always_ff @(posedge gain_clock) begin
    if (core_reset) begin
      gain_q <= GAIN_RESET;
    end else begin
      gain_q <= load_gain;
    end
  end

  // The gain follows the taps through the window and interpolators, so that
  // gain and delay change on the same output word.
  always_ff @(posedge clk_core) begin
    gain_pipe[0] <= gain_q;
    for (int i = 1; i < GAIN_STAGES; i++) begin
      gain_pipe[i] <= gain_pipe[i-1];
    end
  end

  assign gain = gain_pipe[GAIN_STAGES-1];

endmodule
