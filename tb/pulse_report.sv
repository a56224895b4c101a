// =============================================================================
// pulse_report.sv : shortest and longest pulses of one clock, for the record
// =============================================================================

`timescale 1ns/1ps

// Reports the shortest and longest high and low pulse of a clock at each
// rate (adc_rate, 1 for full rate) once the block is out of reset, apart
// from the pulses that a core reset or a rate switch can stretch. It judges
// nothing: the rate switch monitor holds the limits. A rate with no pulse is
// reported with dashes.
module pulse_report #(
  parameter string NAME = "clock"
) (
  input logic clk,
  input logic core_rst_n,
  input logic aresetn,
  input logic adc_rate
);

  localparam int START_EDGES = 128;  // edges after a reset or switch before pulses count
  localparam int NONE        = 1000000;

  int      edges;
  int      high_min   [2];
  int      high_max   [2];
  int      low_min    [2];
  int      low_max    [2];
  int      high_count [2];
  int      low_count  [2];
  realtime last_edge;
  logic    rate_seen;
  bit      skip_next;

  initial begin
    edges     = 0;
    skip_next = 1'b1;
    for (int r = 0; r < 2; r++) begin
      high_min[r]   = NONE;
      low_min[r]    = NONE;
      high_max[r]   = 0;
      low_max[r]    = 0;
      high_count[r] = 0;
      low_count[r]  = 0;
    end
  end

  // Whole picoseconds, cut down, since the netlist runs at 1 fs and a pulse
  // of 443.6 ps must not count as 444. The 1 fs added keeps a width that the
  // arithmetic leaves a hair under a whole picosecond.
  function automatic int width_ps(input realtime width);
    return int'($floor(width * 1000.0 + 0.001));
  endfunction

  // A rate switch or a core reset restarts the count, so the pulses of the
  // handover and of a stopped clock are left to the rate switch monitor.
  always @(adc_rate or core_rst_n or aresetn) begin
    edges     = 0;
    skip_next = 1'b1;
  end

  always @(clk) begin
    int width;
    int r;
    if (!$isunknown(clk) && core_rst_n === 1'b1 && aresetn === 1'b1 && !$isunknown(adc_rate)) begin
      edges++;
      width = width_ps($realtime - last_edge);
      r     = adc_rate ? 1 : 0;
      if (edges > START_EDGES && !skip_next) begin
        if (clk) begin
          low_count[r]++;
          if (width < low_min[r]) low_min[r] = width;
          if (width > low_max[r]) low_max[r] = width;
        end else begin
          high_count[r]++;
          if (width < high_min[r]) high_min[r] = width;
          if (width > high_max[r]) high_max[r] = width;
        end
      end
      if (edges > START_EDGES) skip_next = 1'b0;
      last_edge = $realtime;
    end
  end

  function automatic string ns(input int width);
    return width == NONE ? "-" : $sformatf("%.3f", real'(width) / 1000.0);
  endfunction

  final
    for (int r = 1; r >= 0; r--)
      $display("PULSES %s rate %0d high_ns %s to %s low_ns %s to %s counted %0d high %0d low", NAME, r,
               ns(high_min[r]), ns(high_max[r] == 0 ? NONE : high_max[r]), ns(low_min[r]),
               ns(low_max[r] == 0 ? NONE : low_max[r]), high_count[r], low_count[r]);

endmodule
