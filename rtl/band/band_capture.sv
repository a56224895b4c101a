// =============================================================================
// band_capture.sv : adc pin registers and adc reset synchronizer
// =============================================================================

module band_capture
  import langur_pkg::*;
(
  input  logic                adc_clk,
  input  logic                adc_rst_n,
  input  logic                adc_valid,
  input  logic [ADC_WORD-1:0] adc_data,
  output logic                adc_reset,
  output logic                capture_valid,
  output logic [ADC_WORD-1:0] capture_data
);

  logic adc_reset_n;

  rst_sync u_reset_sync (
    .clk         (adc_clk),
    .rst_n_async (adc_rst_n),
    .rst_n       (adc_reset_n)
  );

  assign adc_reset = !adc_reset_n;

  always_ff @(posedge adc_clk) begin
    if (adc_reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= adc_valid;
    end
  end

  always_ff @(posedge adc_clk) begin
    capture_data <= adc_data;
  end

endmodule
