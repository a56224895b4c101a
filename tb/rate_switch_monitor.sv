// =============================================================================
// rate_switch_monitor.sv : clock pulses and resume time per rate switch
// =============================================================================

`timescale 1ns/1ps

module rate_switch_monitor (
  input logic       mux_out,
  input logic       clk_core_out,
  input logic       adc_rate,
  input logic       core_rst_n,
  input logic       aresetn,
  input logic [3:0] aln_valid,
  input logic [3:0] overflow
);

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam int START_EDGES = 32;     // mux edges after power-up before pulses count
  localparam int NONE        = 1000000;
  localparam int RING        = 8;      // pulses kept for the handover

  int min_pulse_ps;
  int resume_limit;
  int fast_high_ps;
  int slow_high_ps;
  int clock_tolerance_ps;

  initial begin
    if (!$value$plusargs("min_pulse_ps=%d", min_pulse_ps)) min_pulse_ps = 444;
    if (!$value$plusargs("resume_limit=%d", resume_limit)) resume_limit = 64;
    if (!$value$plusargs("fast_high_ps=%d", fast_high_ps)) fast_high_ps = 444;
    if (!$value$plusargs("slow_high_ps=%d", slow_high_ps)) slow_high_ps = 666;
    if (!$value$plusargs("clock_tolerance_ps=%d", clock_tolerance_ps)) clock_tolerance_ps = 50;
  end

  // ---------------------------------------------------------------------------
  // Segments
  // ---------------------------------------------------------------------------
  // Segment 0 runs from power-up to the first change of adc_rate, and segment
  // k + 1 from the k-th change to the next, so each switch owns the pulses
  // and the resume that follow its change of adc_rate.
  localparam int SEGMENTS = 16;

  int      segment;
  logic    from_rate   [SEGMENTS];
  logic    to_rate     [SEGMENTS];
  int      mux_high    [SEGMENTS];
  int      mux_low     [SEGMENTS];
  int      out_high    [SEGMENTS];
  int      out_low     [SEGMENTS];
  int      resume      [SEGMENTS];
  bit      overflowed  [SEGMENTS];
  bit      reset_seen  [SEGMENTS];
  int      edge_resume [SEGMENTS];
  int      handover_mux [SEGMENTS];
  int      handover_out [SEGMENTS];

  bit      active;
  int      start_edges;
  bit      powered;
  realtime mux_rise;
  realtime mux_fall;
  realtime out_rise;
  realtime out_fall;
  bit      mux_primed;
  bit      out_primed;
  bit      new_clock_seen;
  realtime count_from;
  int      cycles;
  int      edge_cycles;
  realtime recent_rise [4];
  int      mux_pulses  [RING];
  bit      mux_levels  [RING];
  int      out_pulses  [RING];
  bit      out_levels  [RING];
  bit      out_pending;
  logic    [3:0] dropped;
  int      misses;

  initial begin
    segment        = 0;
    active         = 1'b0;
    start_edges    = 0;
    powered        = 1'b0;
    mux_primed     = 1'b0;
    out_primed     = 1'b0;
    new_clock_seen = 1'b0;
    misses         = 0;
    cycles         = 0;
    dropped        = 4'h0;
    count_from     = 0.0;
    edge_cycles    = 0;
    out_pending    = 1'b0;
    foreach (mux_pulses[i]) begin
      mux_pulses[i] = NONE;
      mux_levels[i] = 1'b0;
      out_pulses[i] = NONE;
      out_levels[i] = 1'b0;
    end
    foreach (recent_rise[i]) recent_rise[i] = 0.0;
    for (int s = 0; s < SEGMENTS; s++) begin
      from_rate[s]    = 1'bx;
      to_rate[s]      = 1'bx;
      mux_high[s]     = NONE;
      mux_low[s]      = NONE;
      out_high[s]     = NONE;
      out_low[s]      = NONE;
      resume[s]       = -1;
      edge_resume[s]  = -1;
      overflowed[s]   = 1'b0;
      reset_seen[s]   = 1'b0;
      handover_mux[s] = NONE;
      handover_out[s] = NONE;
    end
  end

  // Whole picoseconds, cut down, since the netlist runs at 1 fs and a pulse
  // of 443.6 ps must not count as 444. The 1 fs added keeps a width that the
  // arithmetic leaves a hair under a whole picosecond.
  function automatic int width_ps(input realtime width);
    return int'($floor(width * 1000.0 + 0.001));
  endfunction

  function automatic void miss(input string text);
    misses++;
    if (misses <= 40) $display("RATE-SWITCH MISS %.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Start after power-up
  // ---------------------------------------------------------------------------
  always @(posedge mux_out) begin
    if (!active && powered && core_rst_n === 1'b1) begin
      start_edges++;
      if (start_edges == START_EDGES) begin
        active       = 1'b1;
        from_rate[0] = adc_rate;
        to_rate[0]   = adc_rate;
      end
    end
  end

  always @(core_rst_n or aresetn) begin
    if (core_rst_n === 1'b1 && aresetn === 1'b1) powered = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Rate changes
  // ---------------------------------------------------------------------------
  always @(adc_rate) begin
    if (active && !$isunknown(adc_rate) && segment + 1 < SEGMENTS) begin
      segment++;
      from_rate[segment] = !adc_rate;
      to_rate[segment]   = adc_rate;
      new_clock_seen     = 1'b0;
      count_from         = 0.0;
      cycles             = 0;
      edge_cycles        = 0;
      dropped            = 4'h0;
      out_pending        = 1'b0;
    end
  end

  always @(negedge core_rst_n) begin
    if (active) reset_seen[segment] = 1'b1;
  end

  // A switch interrupted by a core reset can resume only after the reset
  // ends, so its cycles count from the later of the new clock and the
  // release of core_rst_n.
  always @(posedge core_rst_n) begin
    if (active && segment > 0 && $realtime > count_from) count_from_time($realtime);
  end

  // ---------------------------------------------------------------------------
  // Mux output
  // ---------------------------------------------------------------------------
  // The new clock's first edge is the rise of the first high pulse of its
  // width at the mux output.
  always @(mux_out) begin
    if (active) begin
      if ($isunknown(mux_out)) begin
        miss($sformatf("%s: mux output unknown", segment_name(segment)));
      end else if (mux_out) begin
        if (mux_primed) begin
          take_pulse(mux_low[segment], width_ps($realtime - mux_fall), "mux output low");
          push(mux_pulses, mux_levels, width_ps($realtime - mux_fall), 1'b0);
        end
        mux_rise = $realtime;
      end else begin
        if (mux_primed) begin
          take_pulse(mux_high[segment], width_ps($realtime - mux_rise), "mux output high");
          push(mux_pulses, mux_levels, width_ps($realtime - mux_rise), 1'b1);
          if (segment > 0 && !new_clock_seen && is_new_clock(width_ps($realtime - mux_rise))) begin
            new_clock_seen        = 1'b1;
            handover_mux[segment] = handover(mux_pulses, mux_levels);
            if (handover_mux[segment] < min_pulse_ps)
              miss($sformatf("%s: handover pulse of %0d ps at the mux output", segment_name(segment),
                             handover_mux[segment]));
            out_pending           = 1'b1;
            edge_cycles           = 0;
            foreach (recent_rise[i])
              if (recent_rise[i] > mux_rise) edge_cycles++;
            if (mux_rise > count_from) count_from_time(mux_rise);
          end
        end
        mux_fall = $realtime;
      end
      mux_primed = !$isunknown(mux_out);
    end
  end

  // The rise at clk_core_out that carries the counted mux edge comes one
  // insertion delay later, which can be before or after the pulse is seen
  // whole at the mux output, so the rises already past are counted too.
  function automatic void count_from_time(input realtime from);
    count_from = from;
    cycles     = 0;
    foreach (recent_rise[i])
      if (recent_rise[i] > from) cycles++;
  endfunction

  function automatic bit is_new_clock(input int width);
    int target;
    target = to_rate[segment] ? fast_high_ps : slow_high_ps;
    return width > target - clock_tolerance_ps && width < target + clock_tolerance_ps;
  endfunction

  // A duty cycle off the limit repeats every cycle, so only the first short
  // pulse of a segment is reported; the figures keep the shortest.
  function automatic void take_pulse(inout int shortest, input int width, input string what);
    if (width < min_pulse_ps && shortest >= min_pulse_ps)
      miss($sformatf("%s: %s pulse of %0d ps", segment_name(segment), what, width));
    if (width < shortest) shortest = width;
  endfunction

  // The handover runs from the end of the old clock's last full low pulse to
  // the end of the new clock's first high pulse. Its shortest pulse shows
  // whether the mux cut a pulse short, apart from the duty cycle of the
  // clocks themselves.
  function automatic void push(inout int pulses [RING], inout bit levels [RING], input int width,
                               input bit level);
    for (int i = RING - 1; i > 0; i--) begin
      pulses[i] = pulses[i - 1];
      levels[i] = levels[i - 1];
    end
    pulses[0] = width;
    levels[0] = level;
  endfunction

  // The old clock's low pulse is taken as long as its high pulse, which it
  // is to within the tolerance.
  function automatic int handover(input int pulses [RING], input bit levels [RING]);
    int old_width;
    int shortest;
    old_width = to_rate[segment] ? slow_high_ps : fast_high_ps;
    shortest  = NONE;
    for (int i = 0; i < RING; i++) begin
      if (i > 0 && !levels[i] && pulses[i] > old_width - clock_tolerance_ps
          && pulses[i] < old_width + clock_tolerance_ps) break;
      if (pulses[i] < shortest) shortest = pulses[i];
    end
    return shortest;
  endfunction

  function automatic string segment_name(input int number);
    return number == 0 ? "start" : $sformatf("switch %0d", number - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // clk_core_out and resume
  // ---------------------------------------------------------------------------
  always @(clk_core_out) begin
    if (active) begin
      if ($isunknown(clk_core_out)) begin
        miss($sformatf("%s: clk_core_out unknown", segment_name(segment)));
      end else if (clk_core_out) begin
        if (out_primed) begin
          take_pulse(out_low[segment], width_ps($realtime - out_fall), "clk_core_out low");
          push(out_pulses, out_levels, width_ps($realtime - out_fall), 1'b0);
        end
        out_rise = $realtime;
        for (int i = 3; i > 0; i--) recent_rise[i] = recent_rise[i - 1];
        recent_rise[0] = $realtime;
        if ($realtime > count_from) cycles++;
        if (new_clock_seen) edge_cycles++;
      end else begin
        if (out_primed) begin
          take_pulse(out_high[segment], width_ps($realtime - out_rise), "clk_core_out high");
          push(out_pulses, out_levels, width_ps($realtime - out_rise), 1'b1);
          if (out_pending && is_new_clock(width_ps($realtime - out_rise))) begin
            out_pending           = 1'b0;
            handover_out[segment] = handover(out_pulses, out_levels);
            if (handover_out[segment] < min_pulse_ps)
              miss($sformatf("%s: handover pulse of %0d ps at clk_core_out", segment_name(segment),
                             handover_out[segment]));
          end
        end
        out_fall = $realtime;
        watch_output();
      end
      out_primed = !$isunknown(clk_core_out);
    end
  end

  // Output counts as resumed once every band has dropped aln_valid since the
  // change and all four are valid again, sampled at the fall as the bench
  // samples them. The first rise after the new edge is cycle 0.
  function automatic void watch_output();
    if (segment == 0) return;
    for (int b = 0; b < 4; b++)
      if (aln_valid[b] !== 1'b1) dropped[b] = 1'b1;
    if (resume[segment] < 0 && new_clock_seen && cycles > 0 && dropped == 4'hF && aln_valid === 4'hF) begin
      resume[segment]      = cycles - 1;
      edge_resume[segment] = edge_cycles - 1;
      if (reset_seen[segment])
        $display("RATE-SWITCH NOTE %s: core reset during the switch, output resumed %0d core cycles after its release and %0d after the new clock, not judged against %0d",
                 segment_name(segment), resume[segment], edge_resume[segment], resume_limit);
      else if (resume[segment] > resume_limit)
        miss($sformatf("%s: output resumed %0d core cycles after the new clock", segment_name(segment),
                       resume[segment]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // FIFO overflow
  // ---------------------------------------------------------------------------
  always @(posedge clk_core_out) begin
    if (active && overflow !== 4'h0 && !overflowed[segment]) begin
      overflowed[segment] = 1'b1;
      miss($sformatf("%s: FIFO overflow status %b", segment_name(segment), overflow));
    end
  end

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------
  function automatic string ns(input int width);
    return width == NONE ? "-" : $sformatf("%.3f", real'(width) / 1000.0);
  endfunction

  function automatic void report();
    string label;
    if (!active) begin
      $display("RATE-SWITCH MISS the clocks never started after power-up");
      misses++;
    end
    for (int s = 0; s <= segment; s++) begin
      label = s == 0 ? "start" : $sformatf("%0d", s - 1);
      if (s > 0 && resume[s] < 0) begin
        misses++;
        $display("RATE-SWITCH MISS %s: output never resumed", segment_name(s));
      end
      $display("%s%s", $sformatf("FIGURE switch %s from %b to %b mux_high_ns %s mux_low_ns %s out_high_ns %s out_low_ns %s",
                                 label, from_rate[s], to_rate[s], ns(mux_high[s]), ns(mux_low[s]),
                                 ns(out_high[s]), ns(out_low[s])),
               $sformatf(" resume_cycles %0d overflow %s core_reset %s handover_mux_ns %s handover_out_ns %s",
                         resume[s], overflowed[s] ? "yes" : "no", reset_seen[s] ? "yes" : "no",
                         ns(handover_mux[s]), ns(handover_out[s])));
    end
    $display("RATE-SWITCH %s %0d switches, %0d misses, pulse limit %0d ps, resume limit %0d cycles",
             misses == 0 ? "PASS" : "FAIL", segment, misses, min_pulse_ps, resume_limit);
  endfunction

  final report();

endmodule
