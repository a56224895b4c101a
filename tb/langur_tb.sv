// =============================================================================
// langur_tb.sv : self-checking testbench of langur_aln
// =============================================================================

`timescale 1ns/1ps

module langur_tb;

  import langur_pkg::*;
  import langur_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Figures chosen by the design
  // ---------------------------------------------------------------------------
  localparam int      COEF_STROBE_CYCLES  = 2;       // COEF_STROBE write edge to the broadcast strobe
  localparam int      PILOT_OFFSET_WORDS  = 0;       // pilot source lateness beyond the integration notes

  // ---------------------------------------------------------------------------
  // Fixed figures
  // ---------------------------------------------------------------------------
  localparam int      RESUME_CYCLES       = 64;
  localparam int      PILOT_RESTART_EDGES = 5;       // first edge sampling pilot_start to the reload
  localparam int      PILOT_PAIRING       = 24;      // P, chip given to its aligned word at aln_data
  localparam int      APPLY_CYCLES        = 4;       // broadcast strobe to the bands' load, at most
  localparam int      TAP_TO_OUTPUT       = 13;      // tap selection to aln_data
  localparam int      SETTLE_RESET        = 16;
  localparam realtime SLOW_PERIOD         = 1.3333;
  localparam realtime PT_PERIOD           = 1.0;
  localparam realtime PILOT_PULSE         = 5.0;     // at least 4 ns high and low
  localparam int      MIN_PULSE_PS        = 444;
  localparam longint  ALIGN_TOLERANCE     = longint'(2) << FRAC_BITS;   // half a word
  localparam longint  PILOT_TOLERANCE     = longint'(3) << FRAC_BITS;   // under the word a wrong peak moves

  // ---------------------------------------------------------------------------
  // Bench settings
  // ---------------------------------------------------------------------------
  localparam int      HISTORY             = 4096;
  localparam realtime SAMPLE_DELAY        = 0.05;
  localparam realtime SETTLE_DELAY        = 0.001;
  localparam realtime RUN_LIMIT           = 120000.0;  // ns of simulated time per run

  // A netlist run with delays widens or narrows the pulses at clk_core_out by
  // a few ps, so the new clock is known by a width near its own.
  localparam int      NEW_CLOCK_TOLERANCE_PS = 50;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------
  bit                   clk_fast;
  bit                   clk_slow;
  logic                 core_rst_n;
  bit   [3:0]           adc_clk;
  logic [3:0]           adc_rst_n;
  logic [3:0]           adc_valid;
  logic [ADC_WORD-1:0]  adc_data  [4];
  logic                 adc_rate;
  logic [3:0]           aln_valid;
  aln_word_t            aln_data  [4];
  logic                 clk_core_out;
  logic                 pilot_start;
  logic                 aclk_out;
  logic                 aresetn;
  logic [11:0]          s_axi_awaddr;
  logic                 s_axi_awvalid;
  logic                 s_axi_awready;
  logic [31:0]          s_axi_wdata;
  logic [3:0]           s_axi_wstrb;
  logic                 s_axi_wvalid;
  logic                 s_axi_wready;
  logic [1:0]           s_axi_bresp;
  logic                 s_axi_bvalid;
  logic                 s_axi_bready;
  logic [11:0]          s_axi_araddr;
  logic                 s_axi_arvalid;
  logic                 s_axi_arready;
  logic [31:0]          s_axi_rdata;
  logic [1:0]           s_axi_rresp;
  logic                 s_axi_rvalid;
  logic                 s_axi_rready;
  bit                   pt_clk;
  logic                 pt_rst_n;
  logic                 pt_in_valid;
  logic [255:0]         pt_in_data;
  logic                 pt_out_valid;
  logic [255:0]         pt_out_data;
  bit                   scan_clk;
  logic                 test_mode;
  logic                 scan_en;
  logic [17:0]          scan_in;
  logic [17:0]          scan_out;

  langur_aln dut (
    .clk_fast      (clk_fast),
    .clk_slow      (clk_slow),
    .core_rst_n    (core_rst_n),
    .adc_clk_0     (adc_clk[0]),
    .adc_clk_1     (adc_clk[1]),
    .adc_clk_2     (adc_clk[2]),
    .adc_clk_3     (adc_clk[3]),
    .adc_rst_n_0   (adc_rst_n[0]),
    .adc_rst_n_1   (adc_rst_n[1]),
    .adc_rst_n_2   (adc_rst_n[2]),
    .adc_rst_n_3   (adc_rst_n[3]),
    .adc_valid_0   (adc_valid[0]),
    .adc_valid_1   (adc_valid[1]),
    .adc_valid_2   (adc_valid[2]),
    .adc_valid_3   (adc_valid[3]),
    .adc_data_0    (adc_data[0]),
    .adc_data_1    (adc_data[1]),
    .adc_data_2    (adc_data[2]),
    .adc_data_3    (adc_data[3]),
    .adc_rate      (adc_rate),
    .aln_valid_0   (aln_valid[0]),
    .aln_valid_1   (aln_valid[1]),
    .aln_valid_2   (aln_valid[2]),
    .aln_valid_3   (aln_valid[3]),
    .aln_data_0    (aln_data[0]),
    .aln_data_1    (aln_data[1]),
    .aln_data_2    (aln_data[2]),
    .aln_data_3    (aln_data[3]),
    .clk_core_out  (clk_core_out),
    .pilot_start   (pilot_start),
    .aclk_out      (aclk_out),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .pt_clk        (pt_clk),
    .pt_rst_n      (pt_rst_n),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Failure count
  // ---------------------------------------------------------------------------
  bit  known_watch;
  int  failures;
  int  checker_errors [4];
  int  pt_errors;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL: %.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  realtime fast_period;
  realtime fast_high;
  realtime slow_high;
  bit      slow_stopped;

  function automatic realtime high_part(input realtime period);
    return $floor(period * 1000.0 / 2.0) / 1000.0;
  endfunction

  function automatic realtime whole_ps(input realtime period);
    return $floor(period * 1000.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    clk_fast = 1'b0;
    if (!$value$plusargs("period_ns=%f", fast_period)) fast_period = 0.8889;
    fast_period = whole_ps(fast_period);
    fast_high   = high_part(fast_period);
    #0.3;
    forever begin
      clk_fast = 1'b1;
      #(fast_high);
      clk_fast = 1'b0;
      #(fast_period - fast_high);
    end
  end

  // PLL B stops after a whole cycle while slow_stopped is set
  initial begin
    clk_slow     = 1'b0;
    slow_stopped = 1'b0;
    slow_high    = high_part(SLOW_PERIOD);
    #0.7;
    forever begin
      if (slow_stopped) wait (!slow_stopped);
      clk_slow = 1'b1;
      #(slow_high);
      clk_slow = 1'b0;
      #(whole_ps(SLOW_PERIOD) - slow_high);
    end
  end

  initial begin
    pt_clk = 1'b0;
    #0.2;
    forever begin
      #(PT_PERIOD / 2.0);
      pt_clk = ~pt_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Word reference of the deserializers
  // ---------------------------------------------------------------------------
  // Every band clock is this reference delayed by the band's phase. A rate
  // change takes effect at ref_change_at and restarts the reference at
  // ref_offset behind an edge of the matching PLL clock.
  bit      adc_ref;
  int      ref_count;
  realtime ref_period;
  realtime ref_high;
  realtime ref_offset;
  bit      ref_change_pending;
  realtime ref_change_at;
  logic    ref_rate;
  realtime band_phase [4];
  realtime own_period [4];
  realtime next_phase [4];
  logic    band_gaps  [4];
  logic    band_paused [4];
  logic    loud_gaps;
  logic    fixed_on;
  logic [ADC_WORD-1:0] fixed_word;
  int      pilot_index;
  int      pilot_cycle;
  int      pilot_from;
  realtime ref_rise;

  // Pilot level in input steps (a multiple of 8), and the ranges of the
  // part common to all bands and of each band's own noise
  int      pilot_level  [4] = '{160, 160, 160, 160};
  int      common_range [4] = '{96, 96, 96, 96};
  int      noise_range  [4] = '{24, 24, 24, 24};

  // Words by which each band's pilot source lies late of the latency that
  // the integration notes ask for
  int      pilot_shift  [4] = '{0, 0, 0, 0};

  initial begin
    adc_ref            = 1'b0;
    ref_count          = 0;
    ref_change_pending = 1'b0;
    ref_rate           = 1'b1;
    ref_offset         = 0.1;
    #0.001;
    ref_period = fast_period;
    ref_high   = fast_high;
    @(posedge clk_fast);
    #(ref_offset);
    forever begin
      if (ref_change_pending && $realtime >= ref_change_at) begin
        ref_change_pending = 1'b0;
        ref_period = ref_rate ? fast_period : whole_ps(SLOW_PERIOD);
        ref_high   = ref_rate ? fast_high : slow_high;
        band_phase = next_phase;
        if (ref_rate) @(posedge clk_fast);
        else @(posedge clk_slow);
        #(ref_offset);
      end
      ref_count++;
      ref_rise = $realtime;
      adc_ref = 1'b1;
      #(ref_high);
      adc_ref = 1'b0;
      #(ref_period - ref_high);
    end
  end

  // ---------------------------------------------------------------------------
  // Bands: deserializer model and checker
  // ---------------------------------------------------------------------------
  fifo_word_t last_word    [4];
  int         word_count   [4];
  logic       restart_open [4];
  coef_t      candidate    [4];
  int         candidate_count [4];
  logic       locked       [4];
  longint     latency      [4];
  int         switch_low   [4];
  int         switch_high  [4];
  int         switches     [4];
  int         relocks      [4];

  for (genvar b = 0; b < 4; b++) begin : g_band
    adc_source #(.BAND(b)) u_source (
      .adc_ref      (adc_ref),
      .ref_count    (ref_count),
      .phase        (band_phase[b]),
      .high_time    (ref_high),
      .own_period   (own_period[b]),
      .paused       (band_paused[b]),
      .gaps         (band_gaps[b]),
      .loud_gaps    (loud_gaps),
      .fixed        (fixed_on),
      .fixed_word   (fixed_word),
      .pilot_index  (pilot_index + pilot_shift[b]),
      .pilot_from   (pilot_from),
      .pilot_level  (pilot_level[b]),
      .common_range (common_range[b]),
      .noise_range  (noise_range[b]),
      .adc_clk      (adc_clk[b]),
      .adc_valid    (adc_valid[b]),
      .adc_data     (adc_data[b]),
      .last_word    (last_word[b]),
      .word_count   (word_count[b])
    );

    band_checker #(.BAND(b), .HISTORY(HISTORY)) u_checker (
      .sample_clk      (clk_core_out),
      .sample_on       (known_watch),
      .aln_valid       (aln_valid[b]),
      .aln_data        (aln_data[b]),
      .last_word       (last_word[b]),
      .word_count      (word_count[b]),
      .restart_open    (restart_open[b]),
      .candidate       (candidate[b]),
      .candidate_count (candidate_count[b]),
      .locked          (locked[b]),
      .latency         (latency[b]),
      .switch_low      (switch_low[b]),
      .switch_high     (switch_high[b]),
      .switches        (switches[b]),
      .relocks         (relocks[b]),
      .errors          (checker_errors[b])
    );
  end

  function automatic void offer_coef(input int band, input coef_t coef);
    candidate[band] = coef;
    candidate_count[band]++;
  endfunction

  function automatic void open_restart(input logic [3:0] bands);
    for (int b = 0; b < 4; b++)
      if (bands[b]) restart_open[b] = 1'b1;
  endfunction

  function automatic void close_restart();
    for (int b = 0; b < 4; b++) restart_open[b] = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock monitor
  // ---------------------------------------------------------------------------
  int      core_cycle;
  realtime core_rise;
  realtime core_fall;
  int      span_high [2];
  int      span_low  [2];
  int      shortest_pulse_ps;
  int      short_pulses;
  bit      switch_watch;
  logic    switch_rate;
  int      new_clock_cycle;
  int      new_clock_count;
  bit      resume_watch;
  int      resume_cycle;
  bit      late_deserializer;
  int      valid_count [4];
  logic    dropped     [4];

  // Only a fall from 1 after power-up counts a cycle, so that a start from X
  // counts none
  bit      core_high;

  initial begin
    core_cycle        = 0;
    core_high         = 1'b0;
    core_rise         = 0.0;
    core_fall         = 0.0;
    shortest_pulse_ps = 1000000;
    short_pulses      = 0;
    switch_watch      = 1'b0;
    resume_watch      = 1'b0;
    new_clock_count   = 0;
    late_deserializer = 1'b0;
  end

  function automatic int pulse_ps(input realtime width);
    return int'($floor(width * 1000.0 + 0.5));
  endfunction

  // Shortest and longest pulse since the last clear_spans
  function automatic void widen(ref int span [2], input int width);
    if (width < span[0]) span[0] = width;
    if (width > span[1]) span[1] = width;
  endfunction

  function automatic void clear_spans();
    span_high = '{1000000, 0};
    span_low  = '{1000000, 0};
  endfunction

  // No band gives a valid word from QUIET_EDGES core edges after a power-up
  // reset begins until CTRL enables a band again
  localparam int QUIET_EDGES = 8;
  bit      quiet_watch;
  bit      quiet_seen;
  int      quiet_from;

  // ---------------------------------------------------------------------------
  // Lane 0 against the generators' chips
  // ---------------------------------------------------------------------------
  // The generators give chip n of the sequence in core cycle pilot_cycle + n,
  // and the word of cycle t pairs on time with the chip of cycle t - P.
  // Lateness k sums lane 0 of valid words against the chip of t - P - k,
  // for k from -2 to +2 words.
  localparam int CHIP_PERIOD = (1 << PRBS_BITS) - 1;
  int          chips [CHIP_PERIOD];
  bit          corr_on;
  int          corr_cycles;
  longint      corr_sum [4][5];
  longint      chip_sum [4];

  initial begin
    logic [PRBS_BITS-1:0] state;
    state = PRBS_SEED;
    for (int n = 0; n < CHIP_PERIOD; n++) begin
      chips[n] = prbs_chip(state);
      state    = prbs_next(state);
    end
    corr_on     = 1'b0;
    quiet_watch = 1'b0;
    quiet_seen  = 1'b0;
    quiet_from  = 0;
  end

  function automatic int chip_at(input int cycle);
    return cycle < pilot_cycle ? 0 : chips[(cycle - pilot_cycle) % CHIP_PERIOD];
  endfunction

  // chip_sum is E + O + L of a lane 0 that carries the on-time chip alone
  // at unit amplitude
  function automatic void correlate();
    int on_time;
    if (!corr_on) return;
    corr_cycles++;
    on_time = chip_at(core_cycle - PILOT_PAIRING);
    for (int b = 0; b < 4; b++) begin
      if (aln_valid[b] !== 1'b1) continue;
      for (int k = -2; k <= 2; k++)
        corr_sum[b][k + 2] += longint'($signed(aln_data[b][ALN_BITS-1:0])) * chip_at(core_cycle - PILOT_PAIRING - k);
      chip_sum[b] += on_time * (chip_at(core_cycle - PILOT_PAIRING + 1) + on_time
                                + chip_at(core_cycle - PILOT_PAIRING - 1));
    end
  endfunction

  // A clock whose duty cycle is off repeats its short pulse every cycle, so
  // only the first one is reported and the rest are counted.
  function automatic void short_pulse(input string message);
    if (short_pulses == 0) fail(message);
    short_pulses++;
  endfunction

  always @(posedge clk_core_out) begin
    core_high = 1'b1;
    core_rise = $realtime;
    if (known_watch && pulse_ps(core_rise - core_fall) < MIN_PULSE_PS)
      short_pulse($sformatf("clk_core_out low pulse of %0d ps", pulse_ps(core_rise - core_fall)));
    if (known_watch && pulse_ps(core_rise - core_fall) < shortest_pulse_ps)
      shortest_pulse_ps = pulse_ps(core_rise - core_fall);
    widen(span_low, pulse_ps(core_rise - core_fall));
  end

  // The new clock's first edge is the rise of the first pulse of its width
  always @(negedge clk_core_out) begin
    realtime new_high;
    if (core_high && known_watch) core_cycle++;
    core_high = 1'b0;
    core_fall = $realtime;
    for (int b = 0; b < 4; b++) begin
      valid_count[b] += int'(aln_valid[b]);
      if (!aln_valid[b]) dropped[b] = 1'b1;
    end
    if (resume_watch && aln_valid == 4'hF && dropped[0] && dropped[1] && dropped[2] && dropped[3]) begin
      resume_watch = 1'b0;
      resume_cycle = core_cycle;
    end
    if (known_watch && pulse_ps(core_fall - core_rise) < MIN_PULSE_PS)
      short_pulse($sformatf("clk_core_out high pulse of %0d ps", pulse_ps(core_fall - core_rise)));
    if (known_watch && pulse_ps(core_fall - core_rise) < shortest_pulse_ps)
      shortest_pulse_ps = pulse_ps(core_fall - core_rise);
    widen(span_high, pulse_ps(core_fall - core_rise));
    if (quiet_watch && core_cycle >= quiet_from && aln_valid !== 4'h0 && !quiet_seen) begin
      quiet_seen = 1'b1;
      fail($sformatf("aln_valid %b %0d core cycles after the power-up reset began, with no band enabled",
                     aln_valid, core_cycle - quiet_from + QUIET_EDGES));
    end
    correlate();

    new_high = switch_rate ? fast_high : slow_high;
    if (switch_watch && pulse_ps(core_fall - core_rise) > pulse_ps(new_high) - NEW_CLOCK_TOLERANCE_PS
                     && pulse_ps(core_fall - core_rise) < pulse_ps(new_high) + NEW_CLOCK_TOLERANCE_PS) begin
      switch_watch    = 1'b0;
      new_clock_cycle = core_cycle;
      new_clock_count++;
    end
  end

  // The deserializers follow adc_rate either at once or close to the end of
  // the SETTLE cycles that the integration notes allow them.
  always @(adc_rate) begin
    if (known_watch && !$isunknown(adc_rate)) begin
      switch_rate        = adc_rate;
      switch_watch       = 1'b1;
      for (int b = 0; b < 4; b++) dropped[b] = 1'b0;
      ref_rate           = adc_rate;
      ref_change_pending = 1'b1;
      if (late_deserializer)
        ref_change_at = $realtime + (SETTLE_RESET - 3) * (adc_rate ? fast_period : SLOW_PERIOD);
      else
        ref_change_at = $realtime + 1.0;
    end
  end

  // ---------------------------------------------------------------------------
  // aclk monitor
  // ---------------------------------------------------------------------------
  bit aclk_watch;
  bit aclk_primed;
  int aclk_last_cycle;

  int aclk_count = 0;

  always @(posedge aclk_out) begin
    aclk_count++;
    if (aclk_watch && aclk_primed && core_cycle - aclk_last_cycle != 2)
      fail($sformatf("aclk_out rose %0d core cycles after its last edge", core_cycle - aclk_last_cycle));
    aclk_primed     = aclk_watch;
    aclk_last_cycle = core_cycle;
  end

  // ---------------------------------------------------------------------------
  // AXI reset as the slave's registers see it
  // ---------------------------------------------------------------------------
  logic [1:0] axi_sync;
  logic [1:0] axi_delay;
  logic       axi_in_reset;

  always @(posedge aclk_out or negedge aresetn) begin
    if (!aresetn) axi_sync <= 2'b00;
    else axi_sync <= {axi_sync[0], 1'b1};
  end

  always @(posedge aclk_out) begin
    axi_delay    <= {axi_delay[0], axi_sync[1]};
    axi_in_reset <= !axi_delay[1];
  end

  // ---------------------------------------------------------------------------
  // Control outputs known after reset
  // ---------------------------------------------------------------------------
  always @(negedge clk_core_out) begin
    if (known_watch && $isunknown({adc_rate, aln_valid, s_axi_awready, s_axi_wready,
                                  s_axi_arready, s_axi_bvalid, s_axi_rvalid, pt_out_valid}))
      fail("a control output is unknown after reset");
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------
  // Inputs change and outputs are read shortly after the falling edge of
  // aclk_out. A handshake seen then completes on the next rising edge.
  logic        s_axi_awready_seen;
  logic        s_axi_wready_seen;
  logic        s_axi_bvalid_seen;
  logic [1:0]  s_axi_bresp_seen;
  logic        s_axi_arready_seen;
  logic        s_axi_rvalid_seen;
  logic [31:0] s_axi_rdata_seen;
  logic [1:0]  s_axi_rresp_seen;
  int          axi_timeout;
  int          last_write_cycle;

  task automatic axi_cycle();
    @(negedge aclk_out);
    #(SAMPLE_DELAY);
  endtask

  // Tickets keep the poller from starving the run's own accesses
  int axi_ticket;
  int axi_serving;

  task automatic axi_lock();
    int ticket;
    ticket = axi_ticket;
    axi_ticket++;
    while (axi_serving != ticket) axi_cycle();
  endtask

  task automatic axi_unlock();
    axi_serving++;
  endtask

  function automatic void clear_seen();
    s_axi_awready_seen = 1'b0;
    s_axi_wready_seen  = 1'b0;
    s_axi_bvalid_seen  = 1'b0;
    s_axi_arready_seen = 1'b0;
    s_axi_rvalid_seen  = 1'b0;
  endfunction

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output logic [1:0] response,
                               input int address_delay = 0, input int data_delay = 0);
    bit address_done;
    bit data_done;
    bit response_done;
    int cycles;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    response      = 2'bxx;
    cycles        = 0;
    clear_seen();
    while (!response_done) begin
      axi_cycle();
      if (s_axi_awvalid && s_axi_awready_seen) begin
        s_axi_awvalid = 1'b0;
        address_done  = 1'b1;
        if (axi_in_reset) fail("write address accepted while the AXI slave was in reset");
      end
      if (s_axi_wvalid && s_axi_wready_seen) begin
        s_axi_wvalid = 1'b0;
        data_done    = 1'b1;
        last_write_cycle = core_cycle;
      end
      if (s_axi_bvalid_seen) begin
        response      = s_axi_bresp_seen;
        response_done = 1'b1;
        break;
      end
      if (!address_done && cycles >= address_delay) begin
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && cycles >= data_delay) begin
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        s_axi_wvalid = 1'b1;
      end
      #(SETTLE_DELAY);
      s_axi_awready_seen = s_axi_awready;
      s_axi_wready_seen  = s_axi_wready;
      s_axi_bvalid_seen  = s_axi_bvalid && s_axi_bready;
      s_axi_bresp_seen   = s_axi_bresp;
      cycles++;
      if (cycles > axi_timeout) begin
        fail($sformatf("write of 0x%03h not answered in %0d aclk cycles", address, axi_timeout));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data,
                              output logic [1:0] response);
    bit address_done;
    int cycles;
    address_done = 1'b0;
    cycles       = 0;
    data         = 'x;
    response     = 2'bxx;
    clear_seen();
    forever begin
      axi_cycle();
      if (s_axi_arvalid && s_axi_arready_seen) begin
        s_axi_arvalid   = 1'b0;
        address_done    = 1'b1;
        if (axi_in_reset) fail("read address accepted while the AXI slave was in reset");
      end
      if (s_axi_rvalid_seen) begin
        data     = s_axi_rdata_seen;
        response = s_axi_rresp_seen;
        break;
      end
      if (!address_done) begin
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
      end
      #(SETTLE_DELAY);
      s_axi_arready_seen = s_axi_arready;
      s_axi_rvalid_seen  = s_axi_rvalid && s_axi_rready;
      s_axi_rdata_seen   = s_axi_rdata;
      s_axi_rresp_seen   = s_axi_rresp;
      cycles++;
      if (cycles > axi_timeout) begin
        fail($sformatf("read of 0x%03h not answered in %0d aclk cycles", address, axi_timeout));
        s_axi_arvalid = 1'b0;
        break;
      end
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_lock();
    axi_write_raw(address, data, strobe, response);
    axi_unlock();
    if (response !== RESP_OKAY)
      fail($sformatf("write of 0x%03h answered %b", address, response));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_lock();
    axi_read_raw(address, data, response);
    axi_unlock();
    if (response !== RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %b", address, response));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h",
                     what, address, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Applied coefficients, polled while the filter runs
  // ---------------------------------------------------------------------------
  bit    polling;
  coef_t polled [4];

  initial begin
    polling = 1'b0;
    forever begin
      coef_t       seen;
      logic [31:0] value;
      wait (polling);
      for (int b = 0; b < 4 && polling; b++) begin
        read_reg(REG_APPLIED_BASE + 12'(16 * b), value);
        seen.gain = value[15:0];
        read_reg(REG_APPLIED_BASE + 12'(16 * b + 4), value);
        seen.delay = value[28:0];
        read_reg(REG_APPLIED_BASE + 12'(16 * b + 8), value);
        seen.drift = value[15:0];
        if (polling && seen != polled[b]) begin
          polled[b] = seen;
          offer_coef(b, seen);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass-through bus
  // ---------------------------------------------------------------------------
  // The pipe is modelled with its domain's reset synchronizer, so a word
  // presented while the stages still see the reset is dropped.
  bit           pt_traffic;
  bit           pt_gaps;
  bit           pt_compare;
  int           pt_words;
  logic         pt_model_valid [3];
  logic [255:0] pt_model_data  [3];
  logic [1:0]   pt_sync;
  logic [1:0]   pt_delay;

  initial begin
    pt_in_valid = 1'b0;
    pt_in_data  = '0;
    pt_traffic  = 1'b0;
    pt_gaps     = 1'b0;
    pt_compare  = 1'b0;
    pt_words    = 0;
    pt_errors   = 0;
    foreach (pt_model_valid[i]) pt_model_valid[i] = 1'b0;
  end

  always @(posedge pt_clk or negedge pt_rst_n) begin
    if (!pt_rst_n) pt_sync <= 2'b00;
    else pt_sync <= {pt_sync[0], 1'b1};
  end

  always @(posedge pt_clk) begin
    pt_delay          <= {pt_delay[0], pt_sync[1]};
    pt_model_valid[2] <= pt_delay[1] && pt_model_valid[1];
    pt_model_data[2]  <= pt_model_data[1];
    pt_model_valid[1] <= pt_delay[1] && pt_model_valid[0];
    pt_model_data[1]  <= pt_model_data[0];
  end

  always @(negedge pt_clk) begin
    #(SAMPLE_DELAY);
    if (pt_compare && (pt_out_valid !== pt_model_valid[2] || pt_model_valid[2] && pt_out_data !== pt_model_data[2])) begin
      pt_errors++;
      if (pt_errors <= 5)
        fail($sformatf("pt_out valid %b data %h, expected valid %b data %h",
                       pt_out_valid, pt_out_data[31:0], pt_model_valid[2], pt_model_data[2][31:0]));
    end
    if (pt_out_valid) pt_words++;

    pt_in_valid = pt_traffic && !(pt_gaps && $urandom_range(3) == 0);
    for (int i = 0; i < 8; i++) pt_in_data[32 * i +: 32] = $urandom;
    pt_model_valid[0] = pt_in_valid;
    pt_model_data[0]  = pt_in_data;
  end

  // ---------------------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------------------
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core_out);
  endtask

  // The generators give chip 0 after their reload, and the pilot source puts
  // chip 0 in the word that the band clocks capture in that cycle. Called
  // just after the fall of the core clock in which the pin changes.
  function automatic void restart_pilot_source(input int edges, input int offset_words);
    pilot_cycle = core_cycle + 1 + edges;
    pilot_index = ref_count + 1 + edges + int'(ref_rise < core_rise) + offset_words;
  endfunction

  // The reload comes on the fifth core edge behind the first edge that
  // samples the rise
  task automatic pulse_pilot(input int offset_words);
    @(negedge clk_core_out);
    #(SAMPLE_DELAY);
    pilot_start = 1'b1;
    restart_pilot_source(PILOT_RESTART_EDGES, offset_words);
    #(PILOT_PULSE);
    pilot_start = 1'b0;
    #(PILOT_PULSE);
  endtask

  realtime core_release;

  // The adc sides of adc_held stay in reset after the power-up. A later
  // power-up in the same simulation is a power-up reset in mid-traffic, so
  // the poll is stopped and every band may restart.
  task automatic power_up(input logic [3:0] adc_held = 4'h0);
    bit again;
    again = known_watch;
    if (again) begin
      polling    = 1'b0;
      axi_lock();
      aclk_watch = 1'b0;
      open_restart(4'hF);
      for (int b = 0; b < 4; b++) offer_coef(b, COEF_RESET);
    end
    core_rst_n  = 1'b0;
    aresetn     = 1'b0;
    adc_rst_n   = '0;
    pt_rst_n    = 1'b0;
    #30.0;
    core_rst_n  = 1'b1;
    aresetn     = 1'b1;
    core_release = $realtime;
    #2.0;
    adc_rst_n   = ~adc_held;
    pt_rst_n    = 1'b1;
    core_cycles(12);
    #(SAMPLE_DELAY);
    if (again) axi_unlock();
    aclk_watch  = 1'b1;
    known_watch = 1'b1;
    pt_compare  = 1'b1;
  endtask

  task automatic wait_all_locked(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(locked[0] && locked[1] && locked[2] && locked[3]) && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: output not explained after %0d core cycles (locked %b%b%b%b)",
                     what, limit, locked[3], locked[2], locked[1], locked[0]));
  endtask

  // Acquired on every band, with no coarse window pending. A band that was
  // restarted must first show its coarse window or lose its acquired bit.
  task automatic wait_acquired(input int limit, input string what, input logic [3:0] restarted = 4'h0);
    logic [31:0] status;
    logic [3:0]  waiting;
    int start;
    start   = core_cycle;
    waiting = restarted;
    while (waiting != 0) begin
      read_reg(REG_STATUS, status);
      waiting &= ~(status[15:12] | ~status[3:0]);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: no coarse window after the restart (STATUS %h)", what, status));
        break;
      end
    end
    forever begin
      read_reg(REG_STATUS, status);
      if (status[3:0] == 4'hF && status[15:12] == 4'h0) break;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: not acquired after %0d core cycles (STATUS %h)", what, limit, status));
        break;
      end
      core_cycles(16);
    end
  endtask

  task automatic check_aligned(input string what);
    longint lowest;
    longint highest;
    longint expected;
    wait_all_locked(3000, what);
    core_cycles(4);
    lowest  = latency[0];
    highest = latency[0];
    for (int b = 1; b < 4; b++) begin
      if (latency[b] < lowest) lowest = latency[b];
      if (latency[b] > highest) highest = latency[b];
    end
    expected = (longint'(4 * (PILOT_PAIRING + pilot_cycle - pilot_index)) << FRAC_BITS)
             - (longint'(3) << (FRAC_BITS - 1));
    note($sformatf("%s: latency against the pilot %.3f %.3f %.3f %.3f samples", what,
                   real'(latency[0] - expected) / 16777216.0, real'(latency[1] - expected) / 16777216.0,
                   real'(latency[2] - expected) / 16777216.0, real'(latency[3] - expected) / 16777216.0));
    if (highest - lowest >= ALIGN_TOLERANCE)
      fail($sformatf("%s: bands not aligned, latencies differ by %.3f samples", what,
                     real'(highest - lowest) / 16777216.0));

    // Lane 0 sits in the middle of the word whose chip the generators gave
    // P cycles earlier
    for (int b = 0; b < 4; b++)
      if (latency[b] - expected >= PILOT_TOLERANCE || expected - latency[b] >= PILOT_TOLERANCE)
        fail($sformatf("%s: band %0d latency %.3f samples from where the pilot places it", what, b,
                       real'(latency[b] - expected) / 16777216.0));
  endtask

  task automatic check_fifo_flags(input string what);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (status[7:4] != 0) fail($sformatf("%s: FIFO overflow flags %b", what, status[7:4]));
    if (status[19:16] != 0) fail($sformatf("%s: FIFO underflow flags %b", what, status[19:16]));
  endtask

  // Filter stopped, with its state and registers standing still
  task automatic stop_filter(input logic [31:0] ctrl, input string what);
    logic [31:0] status;
    int          waited;
    write_reg(REG_CTRL, ctrl);
    waited = 0;
    do begin
      read_reg(REG_STATUS, status);
      waited++;
    end while (status[24] && waited < 200);
    if (status[24]) fail($sformatf("%s: filter still busy after it was stopped", what));
  endtask

  task automatic wait_coarse_pending(input logic [3:0] bands, input string what);
    logic [31:0] status;
    int          waited;
    waited = 0;
    do begin
      read_reg(REG_STATUS, status);
      waited++;
    end while ((status[15:12] & bands) != bands && waited < 200);
    if ((status[15:12] & bands) != bands)
      fail($sformatf("%s: no coarse window after the restart (STATUS %h)", what, status));
  endtask

  task automatic restart_fifos(input logic [3:0] bands);
    for (int b = 0; b < 4; b++) if (bands[b]) adc_rst_n[b] = 1'b0;
    core_cycles(20);
    for (int b = 0; b < 4; b++) if (bands[b]) adc_rst_n[b] = 1'b1;
  endtask

  task automatic start_traffic(input bit filter);
    pulse_pilot(PILOT_OFFSET_WORDS);
    write_reg(REG_CTRL, {27'd0, !filter, filter, 4'hF});
    if (filter) polling = 1'b1;
  endtask

  task automatic settle_traffic(input string what, input bit filter, input logic [3:0] restarted = 4'h0);
    if (filter) wait_acquired(8000, what, restarted);
    wait_all_locked(4000, what);
    core_cycles(64);
    close_restart();
  endtask

  // Requests a rate and waits for the switch. Returns n when aln_valid is
  // registered high in every band on the n-th core edge after the new
  // clock's first edge. The pilot restarts once RATE bit 9 reads 0, unless
  // restart is clear.
  task automatic switch_rate_to(input logic rate, input string what, output int resume,
                                input bit restart = 1'b1);
    int          count;
    int          waited;
    logic [31:0] value;
    open_restart(4'hF);
    count = new_clock_count;
    write_reg(REG_RATE, {31'd0, rate});
    waited = 0;
    while (new_clock_count == count && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    if (new_clock_count == count) begin
      fail($sformatf("%s: no clock of the new rate at clk_core_out", what));
      resume = -1;
      return;
    end
    // Output counts as resumed once every band has dropped and is valid
    // again. The core clock monitor takes the cycle of that fall, because
    // this task and the monitor wake on the same edge in no set order.
    resume_watch = 1'b1;
    resume       = 0;
    while (!(aln_valid == 4'hF && dropped[0] && dropped[1] && dropped[2] && dropped[3])
           && resume <= 4 * RESUME_CYCLES) begin
      core_cycles(1);
      resume = core_cycle - new_clock_cycle;
    end
    if (resume <= 4 * RESUME_CYCLES) begin
      wait (!resume_watch);
      resume = resume_cycle - new_clock_cycle;
    end
    resume_watch = 1'b0;
    if (adc_rate !== rate) fail($sformatf("%s: adc_rate is %b", what, adc_rate));
    waited = 0;
    do begin
      read_reg(REG_RATE, value);
      waited++;
    end while (value[9] && waited < 200);
    if (value[0] !== rate || value[9:8] !== {1'b0, rate})
      fail($sformatf("%s: RATE reads %h after the switch", what, value));
    if (restart) pulse_pilot(PILOT_OFFSET_WORDS);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------
  task automatic wait_updates(input int count, input string what);
    logic [31:0] first;
    logic [31:0] now;
    int          start;
    read_reg(REG_UPDATES, first);
    start = core_cycle;
    do begin
      core_cycles(64);
      read_reg(REG_UPDATES, now);
    end while (now - first < count && core_cycle - start < (count + 1) * 2 * 2048);
    if (now - first < count)
      fail($sformatf("%s: %0d filter updates in %0d core cycles", what, now - first, core_cycle - start));
  endtask

  function automatic real lowest_rate(input int cycles);
    int lowest;
    lowest = valid_count[0];
    for (int b = 1; b < 4; b++)
      if (valid_count[b] < lowest) lowest = valid_count[b];
    return 4.0 * real'(lowest) / real'(cycles);
  endfunction

  task automatic measure_rate(input int cycles, output real rate);
    for (int b = 0; b < 4; b++) valid_count[b] = 0;
    core_cycles(cycles);
    rate = lowest_rate(cycles);
  endtask

  // The filter sets the gain that brings the pilot to A_REF (64 output
  // steps). The model's pilot of 160 input steps leaves lane 0 at 640
  // quarter steps, so the gain tends to 0.1 (0x0666). A few fine updates
  // bring it within the bounds below from the reset gain of 1.0.
  localparam logic [15:0] GAIN_LOW  = 16'h0400;
  localparam logic [15:0] GAIN_HIGH = 16'h0900;

  task automatic check_gain_estimates(input string what);
    logic [31:0] gain;
    for (int b = 0; b < 4; b++) begin
      read_reg(REG_APPLIED_BASE + 12'(16 * b), gain);
      if (gain[15:0] < GAIN_LOW || gain[15:0] > GAIN_HIGH)
        fail($sformatf("%s: band %0d gain estimate %h, expected %h to %h", what, b, gain[15:0], GAIN_LOW, GAIN_HIGH));
    end
  endtask

  task automatic run_workload();
    real         rate;
    logic [31:0] cycles;
    power_up();
    pt_traffic = 1'b1;
    start_traffic(1'b1);
    settle_traffic("workload", 1'b1);
    check_aligned("workload");

    measure_rate(2048, rate);
    wait_updates(3, "workload");
    check_aligned("workload after updates");
    check_gain_estimates("workload");
    check_fifo_flags("workload");

    read_reg(REG_UPDATE_CYCLES, cycles);
    if (cycles[15:0] == 0 || cycles[15:0] > cycles[31:16])
      fail($sformatf("UPDATE_CYCLES reads %h", cycles));
    $display("FIGURE samples_per_cycle %.3f", rate);
    $display("FIGURE update_cycles %0d", cycles[31:16]);
    if (rate < 4.0) fail($sformatf("samples per cycle %.3f", rate));
  endtask

  // ---------------------------------------------------------------------------
  // Run: reduced
  // ---------------------------------------------------------------------------
  task automatic run_reduced();
    real rate;
    int  resume;
    power_up();
    pt_traffic = 1'b1;
    start_traffic(1'b1);
    core_cycles(300);
    switch_rate_to(1'b0, "reduced", resume);
    if (resume > RESUME_CYCLES) fail($sformatf("output resumed %0d cycles after the new clock", resume));
    settle_traffic("reduced", 1'b1, 4'hF);
    check_aligned("reduced");

    measure_rate(2048, rate);
    note($sformatf("reduced rate: %.3f samples per cycle", rate));
    if (rate < 4.0) fail($sformatf("samples per cycle %.3f at reduced rate", rate));
    wait_updates(3, "reduced");
    check_aligned("reduced after updates");
    check_gain_estimates("reduced");
    check_fifo_flags("reduced");
    disabled_band_kept(2);
    window_length(1);
    long_window_gain();
  endtask

  // Windows of 256 x 2^n cycles each start an update, which is shorter
  // than a window of 512 cycles, so updates follow the window length.
  task automatic window_length(input int size);
    logic [31:0] first;
    logic [31:0] last;
    int          expected;
    write_reg(REG_CTRL, 32'h0000_001B | 32'(size << 8));
    core_cycles(1024);
    read_reg(REG_UPDATES, first);
    core_cycles(6144);
    read_reg(REG_UPDATES, last);
    expected = 6144 / (256 << size);
    if (last - first < expected - 1 || last - first > expected + 1)
      fail($sformatf("window of %0d cycles: %0d updates in 6144 core cycles, expected %0d",
                     256 << size, last - first, expected));
  endtask

  // A window of 2048 cycles is the first whose T, a single set bit at 2^11,
  // takes the widest fine shift in the integer conversion. The gain that
  // brings the pilot to A_REF does not depend on the window length, so after
  // eight such updates it must be within 20% of 0.1 (0x0666).
  localparam logic [15:0] GAIN_NEAR_LOW  = 16'h0520;
  localparam logic [15:0] GAIN_NEAR_HIGH = 16'h07B0;

  task automatic long_window_gain();
    logic [31:0] gain;
    write_reg(REG_CTRL, 32'h0000_031B);
    wait_updates(8, "window of 2048 cycles");
    for (int b = 0; b < 4; b++) begin
      if (b == 2) continue;
      read_reg(REG_APPLIED_BASE + 12'(16 * b), gain);
      if (gain[15:0] < GAIN_NEAR_LOW || gain[15:0] > GAIN_NEAR_HIGH)
        fail($sformatf("window of 2048 cycles: band %0d gain estimate %h, expected %h to %h", b, gain[15:0],
                       GAIN_NEAR_LOW, GAIN_NEAR_HIGH));
    end
  endtask


  // A band without windows is only predicted, over a time of zero, so the
  // filter broadcasts its coefficients unchanged while the others update.
  // The first update after the disable may still use its last windows.
  task automatic disabled_band_kept(input int band);
    logic [31:0] first [3];
    logic [31:0] later [3];
    open_restart(4'(1 << band));
    write_reg(REG_CTRL, 32'h0000_001F & ~32'(1 << band));
    wait_updates(2, "band disabled");
    for (int field = 0; field < 3; field++)
      read_reg(REG_APPLIED_BASE + 12'(16 * band + 4 * field), first[field]);
    wait_updates(2, "band disabled");
    for (int field = 0; field < 3; field++) begin
      read_reg(REG_APPLIED_BASE + 12'(16 * band + 4 * field), later[field]);
      if (later[field] !== first[field])
        fail($sformatf("disabled band %0d: applied coefficient %0d moved from %h to %h", band, field,
                       first[field], later[field]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: axi
  // ---------------------------------------------------------------------------
  // Bits outside used_mask are unused and must read 0. STATUS bit 24 is
  // left out of known_mask because the filter's memory initialization after
  // a core reset keeps it set for a time that the register reads straddle.
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] rw_mask;
    logic [31:0] known_mask;
    logic [31:0] used_mask;
  } register_t;

  function automatic void register_map(output register_t map[$]);
    map.push_back('{REG_ID,            ID_VALUE,   32'h0,         32'hFFFF_FFFF, 32'hFFFF_FFFF});
    map.push_back('{REG_CTRL,          32'h0,      32'h0000_033F, 32'h0000_033F, 32'h0000_033F});
    map.push_back('{REG_RATE,          32'h101,    32'h0,         32'h0000_0301, 32'h0000_0301});
    map.push_back('{REG_SETTLE,        32'd16,     32'h0000_00FF, 32'h0000_00FF, 32'h0000_00FF});
    map.push_back('{REG_STATUS,        32'h0,      32'h0,         32'h00FF_F0FF, 32'h01FF_FFFF});
    map.push_back('{REG_UPDATES,       32'h0,      32'h0,         32'hFFFF_FFFF, 32'hFFFF_FFFF});
    map.push_back('{REG_UPDATE_CYCLES, 32'h0,      32'h0,         32'hFFFF_FFFF, 32'hFFFF_FFFF});
    map.push_back('{REG_COEF_STROBE,   32'h0,      32'h0,         32'h0000_0001, 32'h0000_0001});
    for (int b = 0; b < 4; b++) begin
      map.push_back('{REG_BAND_BASE + 12'(16 * b),        32'h4000,      32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF});
      map.push_back('{REG_BAND_BASE + 12'(16 * b + 4),    32'h0800_0000, 32'h1FFF_FFFF, 32'h1FFF_FFFF, 32'h1FFF_FFFF});
      map.push_back('{REG_BAND_BASE + 12'(16 * b + 8),    32'h0,         32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF});
      map.push_back('{REG_APPLIED_BASE + 12'(16 * b),     32'h4000,      32'h0,         32'h0000_FFFF, 32'h0000_FFFF});
      map.push_back('{REG_APPLIED_BASE + 12'(16 * b + 4), 32'h0800_0000, 32'h0,         32'h1FFF_FFFF, 32'h1FFF_FFFF});
      map.push_back('{REG_APPLIED_BASE + 12'(16 * b + 8), 32'h0,         32'h0,         32'h0000_FFFF, 32'h0000_FFFF});
    end
  endfunction

  function automatic logic [31:0] checked_mask(input register_t entry);
    return entry.known_mask | ~entry.used_mask;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // After an AXI reset alone only the stored fields and the sticky flags are
  // checked here: the read-only fields show the state of the core, which
  // that reset leaves alone
  task automatic check_reset_values(input string what, input bit axi_alone);
    register_t map[$];
    register_map(map);
    foreach (map[i]) begin
      if (!axi_alone)
        expect_reg(map[i].address, checked_mask(map[i]), map[i].reset_value, what);
      else if (map[i].address == REG_STATUS)
        expect_reg(REG_STATUS, 32'hFEFF_00F0, 32'h0, what);
      else if (map[i].rw_mask != 0)
        expect_reg(map[i].address, map[i].rw_mask | ~map[i].used_mask, map[i].reset_value, what);
    end
  endtask

  // The filter stays busy for its memory initialization, 64 core cycles
  // after the core domain leaves reset. Reads that end before that show the
  // bit set, and a read that starts later shows it clear while the filter
  // is idle.
  localparam int BUSY_INIT_CYCLES = 64;
  localparam int BUSY_SLACK       = 12;    // reset stages and the read's own sampling

  task automatic check_busy_after_reset(input realtime release_time, input string what);
    logic [31:0] status;
    realtime     started;
    int          waited;
    bit          cleared;
    cleared = 1'b0;
    waited  = 0;
    while (!cleared && waited < 40) begin
      started = $realtime;
      read_reg(REG_STATUS, status);
      waited++;
      if (status[31:25] !== 7'd0) fail($sformatf("%s: STATUS unused bits read %h", what, status));
      if (!status[24] && $realtime < release_time + BUSY_INIT_CYCLES * fast_period)
        fail($sformatf("%s: filter idle %.1f core cycles after the core reset, before its initialization ends",
                       what, ($realtime - release_time) / fast_period));
      if (status[24] && started > release_time + (BUSY_INIT_CYCLES + BUSY_SLACK) * fast_period)
        fail($sformatf("%s: filter still busy %.1f core cycles after the core reset",
                       what, (started - release_time) / fast_period));
      cleared = !status[24];
    end
    if (!cleared) fail($sformatf("%s: filter busy bit never cleared after the core reset", what));
  endtask

  task automatic expect_decerr(input logic [11:0] address);
    logic [1:0]  response;
    logic [31:0] data;
    axi_lock();
    axi_write_raw(address, 32'hFFFF_FFFF, 4'hF, response);
    axi_unlock();
    if (response !== RESP_DECERR) fail($sformatf("write of unmapped 0x%03h answered %b", address, response));
    axi_lock();
    axi_read_raw(address, data, response);
    axi_unlock();
    if (response !== RESP_DECERR) fail($sformatf("read of unmapped 0x%03h answered %b", address, response));
  endtask

  // Write and read of one address presented together
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output int write_cycle,
                                output int read_cycle);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int cycles;
    axi_lock();
    clear_seen();
    aw_done = 0;
    w_done  = 0;
    ar_done = 0;
    b_done  = 0;
    r_done  = 0;
    cycles  = 0;
    while (!(b_done && r_done) && cycles < axi_timeout) begin
      axi_cycle();
      if (s_axi_awvalid && s_axi_awready_seen) begin s_axi_awvalid = 0; aw_done = 1; end
      if (s_axi_wvalid && s_axi_wready_seen) begin s_axi_wvalid = 0; w_done = 1; write_cycle = cycles; end
      if (s_axi_arvalid && s_axi_arready_seen) begin s_axi_arvalid = 0; ar_done = 1; read_cycle = cycles; end
      if (s_axi_bvalid_seen) b_done = 1;
      if (s_axi_rvalid_seen) begin r_done = 1; read_data = s_axi_rdata_seen; end
      if (cycles == 0) begin
        s_axi_awaddr  = address;
        s_axi_awvalid = 1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1;
        s_axi_araddr  = address;
        s_axi_arvalid = 1;
      end
      #(SETTLE_DELAY);
      s_axi_awready_seen = s_axi_awready;
      s_axi_wready_seen  = s_axi_wready;
      s_axi_arready_seen = s_axi_arready;
      s_axi_bvalid_seen  = s_axi_bvalid && s_axi_bready;
      s_axi_rvalid_seen  = s_axi_rvalid && s_axi_rready;
      s_axi_rdata_seen   = s_axi_rdata;
      cycles++;
    end
    axi_unlock();
    if (!(b_done && r_done)) fail("write and read of one address not both answered");
  endtask

  // Manual coefficients of one band, broadcast by COEF_STROBE
  task automatic manual_coefs(input int band, input logic [15:0] gain, input delay_t delay,
                              input logic [15:0] drift);
    write_reg(REG_BAND_BASE + 12'(16 * band), 32'(gain));
    write_reg(REG_BAND_BASE + 12'(16 * band + 4), 32'(delay));
    write_reg(REG_BAND_BASE + 12'(16 * band + 8), 32'(drift));
    offer_coef(band, '{gain: gain, delay: delay, drift: drift});
    write_reg(REG_COEF_STROBE, 32'h1);
    core_cycles(40);
  endtask

  task automatic run_axi();
    register_t   map[$];
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0]  response;
    int          write_cycle;
    int          read_cycle;
    int          count;
    logic [11:0] unmapped [11] = '{12'h020, 12'h03C, 12'h04C, 12'h07C, 12'h08C, 12'h0C0, 12'h100,
                                   12'hFFC, 12'h022, 12'h04F, 12'h0BE};

    power_up();
    register_map(map);

    // Reset values, the filter busy with its initialization first
    check_busy_after_reset(core_release, "power-up");
    check_reset_values("reset value", 1'b0);

    // Read-write fields, byte by byte
    foreach (map[i]) begin
      if (map[i].rw_mask == 0 || map[i].address == REG_CTRL) continue;
      for (int lane = 0; lane < 4; lane++) begin
        read_reg(map[i].address, previous);
        write_reg(map[i].address, ~previous, 4'(1 << lane));
        expect_reg(map[i].address, checked_mask(map[i]),
                   (previous & ~(map[i].rw_mask & byte_mask(4'(1 << lane))))
                   | (~previous & map[i].rw_mask & byte_mask(4'(1 << lane))),
                   $sformatf("wstrb %0d", lane));
      end
      write_reg(map[i].address, map[i].reset_value);
    end

    // CTRL is written with the bands off, so nothing starts
    write_reg(REG_CTRL, 32'h0000_0300, 4'h2);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h300, "CTRL window byte");
    write_reg(REG_CTRL, 32'h0000_0020, 4'h1);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h320, "CTRL low byte");
    write_reg(REG_CTRL, ~32'h0000_033F);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL cleared, unused bits written");

    // Read-only fields ignore writes
    foreach (map[i]) begin
      if (map[i].rw_mask != 0 || map[i].address == REG_STATUS || map[i].address == REG_RATE) continue;
      read_reg(map[i].address, previous);
      write_reg(map[i].address, ~previous);
      expect_reg(map[i].address, checked_mask(map[i]), previous, "read-only field written");
    end
    write_reg(REG_RATE, 32'hFFFF_FEFF);
    core_cycles(40);
    expect_reg(REG_RATE, 32'hFFFF_FFFF, 32'h101, "RATE read-only and unused bits written");
    if (new_clock_count != 0) fail("a RATE write of the current rate switched the clock");

    // Unmapped addresses answer DECERR and write nothing
    foreach (unmapped[i]) expect_decerr(unmapped[i]);
    check_reset_values("after DECERR writes", 1'b0);

    // Address bits 1:0 are ignored
    write_reg(REG_SETTLE + 12'h1, 32'h0000_005A);
    expect_reg(REG_SETTLE, 32'hFFFF_FFFF, 32'h5A, "SETTLE written at byte offset 1");
    expect_reg(REG_SETTLE + 12'h3, 32'hFFFF_FFFF, 32'h5A, "SETTLE read at byte offset 3");
    write_reg(REG_BAND_BASE + 12'h26, 32'h0123_4567);
    expect_reg(REG_BAND_BASE + 12'h24, 32'hFFFF_FFFF, 32'h0123_4567, "BAND_DELAY 2 written at byte offset 2");
    expect_reg(REG_BAND_BASE + 12'h25, 32'hFFFF_FFFF, 32'h0123_4567, "BAND_DELAY 2 read at byte offset 1");
    expect_reg(REG_ID + 12'h2, 32'hFFFF_FFFF, ID_VALUE, "ID read at byte offset 2");
    expect_reg(REG_APPLIED_BASE + 12'h3B, 32'hFFFF_FFFF, 32'h0, "APPLIED_DRIFT 3 read at byte offset 3");
    write_reg(REG_BAND_BASE + 12'h24, 32'h0800_0000);
    write_reg(REG_SETTLE, 32'd16);

    // Address and data in different cycles, both orders
    axi_lock();
    axi_write_raw(REG_SETTLE, 32'd21, 4'hF, response, 0, 3);
    axi_unlock();
    expect_reg(REG_SETTLE, 32'hFF, 32'd21, "address before data");
    axi_lock();
    axi_write_raw(REG_SETTLE, 32'd22, 4'hF, response, 4, 0);
    axi_unlock();
    expect_reg(REG_SETTLE, 32'hFF, 32'd22, "data before address");

    // Write and read of one register in one cycle
    write_and_read(REG_SETTLE, 32'd23, value, write_cycle, read_cycle);
    if (write_cycle == read_cycle && value[7:0] !== 8'd22)
      fail($sformatf("read in the write's cycle returned %0d, expected the old 22", value[7:0]));
    if (read_cycle < write_cycle && value[7:0] !== 8'd22)
      fail($sformatf("read before the write returned %0d", value[7:0]));
    if (read_cycle > write_cycle && value[7:0] !== 8'd23)
      fail($sformatf("read after the write returned %0d", value[7:0]));
    note($sformatf("write and read accepted in aclk cycles %0d and %0d", write_cycle, read_cycle));
    expect_reg(REG_SETTLE, 32'hFF, 32'd23, "after write and read");

    // No new write while a write response waits
    check_outstanding();

    // COEF_STROBE is ignored while CTRL bit 5 is clear
    write_reg(REG_BAND_BASE + 4, 32'h0900_0000);
    write_reg(REG_COEF_STROBE, 32'h1);
    core_cycles(20);
    expect_reg(REG_APPLIED_BASE + 4, 32'h1FFF_FFFF, 32'h0800_0000, "strobe without manual mode");

    // Sticky flags are set when the condition rises, and a write of 1 clears
    // them while it lasts. Band 0 alone runs, its delay held at the lower
    // limit by a negative drift.
    write_reg(REG_CTRL, 32'h0000_0021);
    manual_coefs(0, 16'h4000, 29'h0, 16'hFF00);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0010_0000, "delay limit flag at the lower limit");
    write_reg(REG_STATUS, 32'h00F0_0000);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0, "W1C while the limit lasts");
    core_cycles(40);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0, "flag after the W1C while the limit lasts");

    // Leaving the limit sets nothing
    manual_coefs(0, 16'h4000, DELAY_RESET, 16'h0);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0, "delay limit left");

    // Upper limit reached by the drift, then by a load beyond it, which the
    // band clamps while the register keeps what was written
    manual_coefs(0, 16'h4000, 29'h0FFF_0000, 16'h7FFF);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0010_0000, "delay limit flag at the upper limit");
    expect_reg(REG_APPLIED_BASE + 8, 32'hFFFF_FFFF, 32'h7FFF, "manual drift applied");
    write_reg(REG_STATUS, 32'h00F0_0000);
    manual_coefs(0, 16'h4000, DELAY_RESET, 16'h0);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0, "W1C at the upper limit");
    manual_coefs(0, 16'h4000, 29'h1FFF_FFFF, 16'h0);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0010_0000, "delay limit flag after a load beyond the range");
    expect_reg(REG_APPLIED_BASE + 4, 32'hFFFF_FFFF, 32'h1FFF_FFFF, "manual delay applied as written");
    manual_coefs(0, 16'h4000, DELAY_RESET, 16'h0);
    write_reg(REG_STATUS, 32'h00F0_0000);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0, "W1C after the limit is left");
    write_reg(REG_CTRL, 32'h0);

    // RATE write during a switch: the switch completes and another follows
    count = new_clock_count;
    write_reg(REG_RATE, 32'h0);
    do read_reg(REG_RATE, value); while (!value[9] && new_clock_count == count);
    write_reg(REG_RATE, 32'h1);
    expect_reg(REG_RATE, 32'h1, 32'h1, "requested rate stored during a switch");
    repeat (400) begin
      core_cycles(8);
      read_reg(REG_RATE, value);
      if (new_clock_count >= count + 2 && !value[9]) break;
    end
    if (new_clock_count != count + 2)
      fail($sformatf("RATE write during a switch gave %0d clock changes, expected 2", new_clock_count - count));
    if (value[9:8] !== 2'b01 || adc_rate !== 1'b1)
      fail($sformatf("RATE reads %h after the second switch", value));
  endtask

  // Offers address and data until both are taken
  task automatic offer_write(input logic [11:0] address, input logic [31:0] data, inout int waited);
    bit address_taken;
    bit data_taken;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    do begin
      #(SETTLE_DELAY);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken    = s_axi_wvalid && s_axi_wready;
      axi_cycle();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      waited++;
    end while ((s_axi_awvalid || s_axi_wvalid) && waited < axi_timeout);
  endtask

  // Offers a read and waits for its data while rready is high. With a write
  // response waiting, the write channel must accept nothing meanwhile.
  task automatic read_beside_write(input logic [11:0] address, input bit write_waiting,
                                   output logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    data_taken    = 1'b0;
    waited        = 0;
    data          = 'x;
    while (!data_taken && waited < axi_timeout) begin
      #(SETTLE_DELAY);
      if (write_waiting && (s_axi_awready || s_axi_wready))
        fail("a write was accepted while a write response was outstanding");
      address_taken = s_axi_arvalid && s_axi_arready;
      data_taken    = s_axi_rvalid && s_axi_rready;
      data          = s_axi_rdata;
      axi_cycle();
      if (address_taken) s_axi_arvalid = 1'b0;
      waited++;
    end
    if (!data_taken) fail($sformatf("read of 0x%03h not served", address));
  endtask

  task automatic check_outstanding();
    int          waited;
    logic [31:0] value;
    axi_lock();
    s_axi_bready = 1'b0;
    axi_cycle();
    waited = 0;
    offer_write(REG_SETTLE, 32'd30, waited);
    while (!s_axi_bvalid && waited < axi_timeout) begin
      axi_cycle();
      waited++;
    end
    if (!s_axi_bvalid) fail("no response to the first write");

    // Second write offered while the response waits
    s_axi_awaddr  = REG_SETTLE;
    s_axi_wdata   = 32'd31;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    repeat (6) begin
      #(SETTLE_DELAY);
      if (s_axi_awready || s_axi_wready)
        fail("a write was accepted while a write response was outstanding");
      axi_cycle();
    end

    // The read channel serves a read meanwhile
    read_beside_write(REG_SETTLE, 1'b1, value);
    if (value !== 32'd30) fail($sformatf("read beside a waiting write response returned %h, expected 30", value));
    if (!s_axi_bvalid) fail("write response dropped while it waited");

    // The response is taken, then the second write goes through
    s_axi_bready = 1'b1;
    axi_cycle();
    waited = 0;
    offer_write(REG_SETTLE, 32'd31, waited);
    while (!s_axi_bvalid && waited < axi_timeout) begin
      axi_cycle();
      waited++;
    end
    axi_cycle();
    check_outstanding_read();
    axi_unlock();
    expect_reg(REG_SETTLE, 32'hFF, 32'd32, "write beside outstanding read data");
  endtask

  // Read data held back by rready: no second read is accepted, while a
  // write is served and the held data keeps the value from before it
  task automatic check_outstanding_read();
    int          waited;
    logic [31:0] value;
    s_axi_rready  = 1'b0;
    s_axi_araddr  = REG_SETTLE;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      #(SETTLE_DELAY);
      value = {31'd0, s_axi_arready};
      axi_cycle();
      waited++;
    end while (!value[0] && waited < axi_timeout);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid && waited < axi_timeout) begin
      axi_cycle();
      waited++;
    end
    if (!s_axi_rvalid) fail("no read data for the first read");

    // Second read offered while the data waits
    s_axi_araddr  = REG_ID;
    s_axi_arvalid = 1'b1;
    repeat (6) begin
      #(SETTLE_DELAY);
      if (s_axi_arready) fail("a read was accepted while read data was outstanding");
      axi_cycle();
    end

    // A write goes through meanwhile
    s_axi_arvalid = 1'b0;
    waited = 0;
    offer_write(REG_SETTLE, 32'd32, waited);
    while (!s_axi_bvalid && waited < axi_timeout) begin
      #(SETTLE_DELAY);
      if (s_axi_arready) fail("a read was accepted while read data was outstanding");
      axi_cycle();
      waited++;
    end
    if (!s_axi_bvalid) fail("write not served while read data was outstanding");
    axi_cycle();
    if (!s_axi_rvalid || s_axi_rdata !== 32'd31)
      fail($sformatf("held read data %b %h, expected the value 31 from before the write", s_axi_rvalid, s_axi_rdata));

    // Data taken, then the next read goes through
    s_axi_rready = 1'b1;
    axi_cycle();
    read_beside_write(REG_ID, 1'b0, value);
    if (value !== ID_VALUE) fail($sformatf("read after held read data returned %h", value));
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_core
  // ---------------------------------------------------------------------------
  task automatic assert_core_reset(input int cycles, input string what);
    logic rate;
    rate = adc_rate;
    open_restart(4'hF);
    @(negedge clk_core_out);
    core_rst_n = 1'b0;
    core_cycles(8);
    repeat (cycles) begin
      @(negedge clk_core_out);
      if (aln_valid !== 4'h0) fail($sformatf("%s: aln_valid %b during the core reset", what, aln_valid));
      if (adc_rate !== rate) fail($sformatf("%s: adc_rate changed during the core reset", what));
    end
    for (int b = 0; b < 4; b++) offer_coef(b, COEF_RESET);
  endtask

  localparam int PILOT_WAIT_CYCLES = 600;   // over two windows

  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0]  response;
    power_up();
    start_traffic(1'b1);
    settle_traffic("reset_core", 1'b1);
    check_aligned("before the core reset");
    write_reg(REG_SETTLE, 32'd20);
    write_reg(REG_BAND_BASE + 12'h10, 32'h4321);

    polling = 1'b0;
    axi_lock();
    assert_core_reset(40, "reset_core");

    // Release just after an aclk fall, then an access in that cycle
    axi_cycle();
    core_rst_n   = 1'b1;
    core_release = $realtime;
    axi_read_raw(REG_SETTLE, value, response);
    if (response !== RESP_OKAY || value[7:0] !== 8'd20)
      fail($sformatf("first read after the core reset: %b %h", response, value));
    axi_write_raw(REG_BAND_BASE + 12'h14, 32'h0812_3456, 4'hF, response);
    if (response !== RESP_OKAY) fail("first write after the core reset not OKAY");
    axi_unlock();

    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h01F, "CTRL through the core reset");
    expect_reg(REG_BAND_BASE + 12'h10, 32'hFFFF, 32'h4321, "BAND_GAIN through the core reset");
    expect_reg(REG_BAND_BASE + 12'h14, 32'h1FFF_FFFF, 32'h0812_3456, "BAND_DELAY after the core reset");
    expect_reg(REG_RATE, 32'h301, 32'h101, "RATE through the core reset");

    // The filter's own state starts again
    check_busy_after_reset(core_release, "after the core reset");
    expect_reg(REG_UPDATES, 32'hFFFF_FFFF, 32'h0, "UPDATES after the core reset");
    expect_reg(REG_UPDATE_CYCLES, 32'hFFFF_FFFF, 32'h0, "UPDATE_CYCLES after the core reset");
    for (int b = 0; b < 4; b++) begin
      expect_reg(REG_APPLIED_BASE + 12'(16 * b), 32'hFFFF_FFFF, 32'(GAIN_RESET), "APPLIED_GAIN after the core reset");
      expect_reg(REG_APPLIED_BASE + 12'(16 * b + 4), 32'hFFFF_FFFF, 32'(DELAY_RESET), "APPLIED_DELAY after the core reset");
      expect_reg(REG_APPLIED_BASE + 12'(16 * b + 8), 32'hFFFF_FFFF, 32'h0, "APPLIED_DRIFT after the core reset");
    end
    core_cycles(8);
    pulse_pilot(PILOT_OFFSET_WORDS);
    polling = 1'b1;
    settle_traffic("after the core reset", 1'b1, 4'hF);
    check_aligned("after the core reset");
    check_fifo_flags("reset_core");

    // A core reset of two cycles, shorter than the output pipeline, leaves
    // no valid word behind it
    polling = 1'b0;
    axi_lock();
    open_restart(4'hF);
    @(negedge clk_core_out);
    core_rst_n = 1'b0;
    for (int i = 0; i < 26; i++) begin
      @(negedge clk_core_out);
      if (i == 1) core_rst_n = 1'b1;
      if (i >= 4 && aln_valid !== 4'h0)
        fail($sformatf("aln_valid %b %0d core cycles after a short core reset began", aln_valid, i + 1));
    end
    for (int b = 0; b < 4; b++) offer_coef(b, COEF_RESET);
    axi_unlock();
    pulse_pilot(PILOT_OFFSET_WORDS);
    polling = 1'b1;
    settle_traffic("after the short core reset", 1'b1, 4'hF);
    check_aligned("after the short core reset");
    check_fifo_flags("after the short core reset");

    // The enabled bands wait for pilot_start after a core reset, with no
    // window reaching the filter, and acquire once it comes
    polling = 1'b0;
    axi_lock();
    open_restart(4'hF);
    @(negedge clk_core_out);
    core_rst_n = 1'b0;
    core_cycles(12);
    #(SAMPLE_DELAY);
    core_rst_n = 1'b1;
    for (int b = 0; b < 4; b++) offer_coef(b, COEF_RESET);
    axi_unlock();
    core_cycles(PILOT_WAIT_CYCLES);
    expect_reg(REG_STATUS, 32'h0000_F00F, 32'h0000_F000, "bands waiting for pilot_start after the core reset");
    expect_reg(REG_UPDATES, 32'hFFFF_FFFF, 32'h0, "UPDATES while the bands wait for pilot_start");
    pulse_pilot(PILOT_OFFSET_WORDS);
    polling = 1'b1;
    settle_traffic("pilot restarted after the core reset", 1'b1, 4'hF);
    check_aligned("pilot restarted after the core reset");
    core_cycles(2048);
    wait_updates(3, "pilot restarted after the core reset");
    check_gain_estimates("pilot restarted after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_axi
  // ---------------------------------------------------------------------------
  // A RATE write whose accepting edge follows the fall of aresetn
  task automatic rate_write_into_reset(input logic rate);
    bit accepted;
    int cycles;
    polling = 1'b0;
    axi_lock();
    clear_seen();
    axi_cycle();
    s_axi_awaddr  = REG_RATE;
    s_axi_wdata   = {31'd0, rate};
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    accepted = 1'b0;
    cycles   = 0;
    while (!accepted && cycles < axi_timeout) begin
      #(SETTLE_DELAY);
      if (s_axi_awready && s_axi_wready) begin
        accepted = 1'b1;
        aresetn  = 1'b0;
      end
      axi_cycle();
      if (s_axi_awvalid && s_axi_awready_seen) s_axi_awvalid = 1'b0;
      if (s_axi_wvalid && s_axi_wready_seen) s_axi_wvalid = 1'b0;
      s_axi_awready_seen = s_axi_awready;
      s_axi_wready_seen  = s_axi_wready;
      cycles++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (!accepted) fail("RATE write not accepted before the AXI reset");
    aresetn = 1'b0;
  endtask

  // Releases aresetn and offers a read in the first aclk cycle after it
  task automatic release_axi_reset(input string what);
    logic [31:0] value;
    logic [1:0]  response;
    axi_cycle();
    aresetn = 1'b1;
    axi_read_raw(REG_SETTLE, value, response);
    if (response !== RESP_OKAY || value !== 32'd16)
      fail($sformatf("%s: first read after the AXI reset answered %b %h", what, response, value));
    axi_unlock();
  endtask

  task automatic hold_axi_reset(input int cycles, input logic rate, input string what);
    open_restart(4'hF);
    repeat (cycles) begin
      axi_cycle();
      if (axi_in_reset && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("%s: AXI ready or valid high during the AXI reset", what));
      if (adc_rate !== rate) fail($sformatf("%s: adc_rate changed during the AXI reset", what));
    end
  endtask

  task automatic restart_after_axi_reset(input string what);
    write_reg(REG_CTRL, 32'h0000_001F);
    polling = 1'b1;
    settle_traffic(what, 1'b1, 4'hF);
    check_aligned(what);
  endtask

  // Read-only fields that show the core's state, and the live STATUS bits
  localparam logic [31:0] STATUS_LIVE = 32'h0100_FF0F;

  task automatic read_core_view(output logic [31:0] view [14]);
    read_reg(REG_UPDATES, view[0]);
    read_reg(REG_UPDATE_CYCLES, view[1]);
    for (int b = 0; b < 4; b++)
      for (int field = 0; field < 3; field++)
        read_reg(REG_APPLIED_BASE + 12'(16 * b + 4 * field), view[2 + 3 * b + field]);
  endtask

  // The filter is stopped so that its registers stand still, and the manual
  // coefficients take its last ones. Band 3 is held at its lower delay limit
  // across the reset, so that its sticky flag is set before it and its
  // condition lasts through it.
  task automatic reset_axi_keeps_core();
    logic [31:0] last [14];
    logic [31:0] kept [14];
    logic [31:0] after [14];
    logic [31:0] status;
    logic [31:0] status_after;
    int          waited;
    write_reg(REG_CTRL, 32'h0000_002F);
    waited = 0;
    do begin
      read_reg(REG_STATUS, status);
      waited++;
    end while (status[24] && waited < 200);
    if (status[24]) fail("reset_axi: filter still busy after it was disabled");
    read_core_view(last);
    if (last[0] == 0) fail("reset_axi: no filter update before the AXI reset");
    write_manual(last);
    manual_coefs(3, last[11][15:0], 29'h0, 16'h0);
    read_core_view(kept);
    read_reg(REG_STATUS, status);
    if (status[23:20] !== 4'b1000) fail($sformatf("reset_axi: delay limit flags %b before the AXI reset", status[23:20]));

    polling = 1'b0;
    axi_lock();
    axi_cycle();
    aresetn = 1'b0;
    hold_axi_reset(30, 1'b1, "reset_axi with the filter stopped");
    release_axi_reset("reset_axi with the filter stopped");
    read_core_view(after);
    read_reg(REG_STATUS, status_after);
    foreach (kept[i])
      if (after[i] !== kept[i])
        fail($sformatf("reset_axi: core state word %0d read %h before the AXI reset and %h after", i, kept[i], after[i]));
    if ((status_after & STATUS_LIVE) !== (status & STATUS_LIVE))
      fail($sformatf("reset_axi: live STATUS bits %h before the AXI reset and %h after", status & STATUS_LIVE,
                     status_after & STATUS_LIVE));
    check_reset_values("after the AXI reset with the filter stopped", 1'b1);

    // The filter's coefficients back in every band, band 3 leaving its limit
    write_reg(REG_CTRL, 32'h0000_002F);
    write_manual(last);
    manual_coefs(3, last[11][15:0], last[12][28:0], last[13][15:0]);
    expect_reg(REG_STATUS, 32'h00FF_00F0, 32'h0, "sticky flags after the AXI reset and the limit left");
    restart_after_axi_reset("after the AXI reset with the filter stopped");
  endtask

  // Manual coefficient registers of every band from a read core view
  task automatic write_manual(input logic [31:0] view [14]);
    for (int b = 0; b < 4; b++) begin
      write_reg(REG_BAND_BASE + 12'(16 * b), view[2 + 3 * b]);
      write_reg(REG_BAND_BASE + 12'(16 * b + 4), view[3 + 3 * b]);
      write_reg(REG_BAND_BASE + 12'(16 * b + 8), view[4 + 3 * b]);
      offer_coef(b, '{gain: view[2 + 3 * b][15:0], delay: view[3 + 3 * b][28:0], drift: view[4 + 3 * b][15:0]});
    end
  endtask

  task automatic run_reset_axi();
    int          count;
    int          resume;
    logic [31:0] updates;
    logic [31:0] value;
    power_up();
    start_traffic(1'b1);
    settle_traffic("reset_axi", 1'b1);
    reset_axi_keeps_core();
    write_reg(REG_SETTLE, 32'd24);
    read_reg(REG_UPDATES, updates);

    // Alone in mid-traffic
    polling = 1'b0;
    axi_lock();
    axi_cycle();
    aresetn = 1'b0;
    hold_axi_reset(30, 1'b1, "reset_axi");
    release_axi_reset("reset_axi");
    check_reset_values("after the AXI reset", 1'b1);
    expect_reg(REG_RATE, 32'h301, 32'h101, "RATE through the AXI reset");
    read_reg(REG_UPDATES, value);
    if (value < updates) fail($sformatf("UPDATES went from %0d to %0d through the AXI reset", updates, value));
    restart_after_axi_reset("after the AXI reset");

    // Falling in the cycle of an accepted RATE write, at full rate
    count = new_clock_count;
    rate_write_into_reset(1'b1);
    hold_axi_reset(30, 1'b1, "RATE write at full rate");
    release_axi_reset("RATE write at full rate");
    core_cycles(200);
    expect_reg(REG_RATE, 32'h301, 32'h101, "RATE after the write into the AXI reset");
    if (new_clock_count != count || adc_rate !== 1'b1) fail("the rate changed after the AXI reset");
    restart_after_axi_reset("after the full-rate RATE write");

    // The same at reduced rate, where a reset RATE would switch to full
    switch_rate_to(1'b0, "reset_axi", resume);
    settle_traffic("reset_axi at reduced rate", 1'b1, 4'hF);
    count = new_clock_count;
    rate_write_into_reset(1'b0);
    hold_axi_reset(30, 1'b0, "RATE write at reduced rate");
    release_axi_reset("RATE write at reduced rate");
    core_cycles(200);
    expect_reg(REG_RATE, 32'h301, 32'h000, "RATE after the write into the AXI reset");
    if (new_clock_count != count || adc_rate !== 1'b0) fail("the rate changed after the AXI reset");
    restart_after_axi_reset("after the reduced-rate RATE write");
    check_fifo_flags("reset_axi");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_adc
  // ---------------------------------------------------------------------------
  task automatic run_reset_adc();
    power_up();
    start_traffic(1'b1);
    settle_traffic("reset_adc", 1'b1);
    check_aligned("before the adc resets");

    // Band 0 reset 32 times, each a cycle later after its FIFO start than
    // the last, so that the resets meet every value of the 5-bit read
    // pointer. A reader held by the adc reset flags no underflow.
    open_restart(4'h1);
    for (int step = 0; step < 32; step++) begin
      @(negedge adc_clk[0]);
      adc_rst_n[0] = 1'b0;
      core_cycles(8);
      @(negedge adc_clk[0]);
      adc_rst_n[0] = 1'b1;
      core_cycles(40 + step);
    end
    settle_traffic("after the adc reset series", 1'b1, 4'h1);
    check_aligned("after the adc reset series");
    check_fifo_flags("adc reset series");

    for (int b = 0; b < 4; b++) begin
      open_restart(4'(1 << b));
      @(negedge adc_clk[b]);
      adc_rst_n[b] = 1'b0;
      core_cycles(40);
      repeat (20) begin
        @(negedge clk_core_out);
        if (aln_valid[b] !== 1'b0) fail($sformatf("aln_valid_%0d high during its adc reset", b));
        if (aln_valid !== (4'hF & ~(4'(1 << b)))) fail($sformatf("aln_valid %b during the adc reset of band %0d", aln_valid, b));
      end
      @(negedge adc_clk[b]);
      adc_rst_n[b] = 1'b1;
      settle_traffic($sformatf("after the adc reset of band %0d", b), 1'b1, 4'(1 << b));
      check_aligned($sformatf("after the adc reset of band %0d", b));
    end
    check_fifo_flags("reset_adc");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_pt
  // ---------------------------------------------------------------------------
  task automatic run_reset_pt();
    int words;
    power_up();
    pt_traffic = 1'b1;
    start_traffic(1'b0);
    settle_traffic("reset_pt", 1'b0);
    repeat (100) @(posedge pt_clk);
    words = pt_words;
    @(negedge pt_clk);
    pt_rst_n = 1'b0;
    repeat (12) @(posedge pt_clk);
    @(negedge pt_clk);
    pt_rst_n = 1'b1;
    repeat (100) @(posedge pt_clk);
    if (pt_words < words + 50) fail("pass-through traffic did not resume after its reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: valid_gaps
  // ---------------------------------------------------------------------------
  task automatic run_valid_gaps();
    power_up();
    start_traffic(1'b1);
    settle_traffic("valid_gaps", 1'b1);
    for (int b = 1; b <= 2; b++) begin
      for (int i = 0; i < 4; i++) valid_count[i] = 0;
      band_gaps[b] = 1'b1;
      core_cycles(1000);
      band_gaps[b] = 1'b0;
      core_cycles(40);
      if (valid_count[b] > 950) fail($sformatf("gaps in band %0d left only %0d invalid words", b, 1040 - valid_count[b]));
      for (int i = 0; i < 4; i++)
        if (i != b && valid_count[i] != 1040)
          fail($sformatf("band %0d lost words while band %0d had gaps", i, b));
    end
    check_fifo_flags("valid_gaps");
    gaps_in_sums();
    stopped_filter();
  endtask

  // While the filter is stopped the accumulators keep adding windows, more
  // than the 255 that a bank's window count holds here. Nothing is broadcast
  // meanwhile and the filter's registers stand still. Once it runs again its
  // first updates take the long bank, and the estimates stay in bounds.
  localparam int STOPPED_WINDOWS = 257;

  task automatic stopped_filter();
    logic [31:0] first [14];
    logic [31:0] last  [14];
    stop_filter(32'h0000_000F, "filter stopped");
    read_core_view(first);
    core_cycles(STOPPED_WINDOWS * 256);
    read_core_view(last);
    foreach (first[i])
      if (last[i] !== first[i])
        fail($sformatf("filter stopped: core state word %0d moved from %h to %h", i, first[i], last[i]));
    write_reg(REG_CTRL, 32'h0000_001F);
    wait_updates(3, "filter restarted");
    check_gain_estimates("filter restarted");
    check_aligned("filter restarted");
    check_fifo_flags("filter restarted");
  endtask

  // Words marked invalid take no part in the sums. Band 3's invalid words
  // carry the pilot at three times its level, which sums that took them in
  // would show as a louder pilot. The filter sets the pilot to its reference
  // level over all cycles of a window, so band 3's gain must instead rise
  // against band 0's by the ratio of cycles to valid words.
  task automatic gaps_in_sums();
    logic [31:0] first [2];
    logic [31:0] last  [2];
    int          cycles;
    real         expected;
    real         change;
    read_reg(REG_APPLIED_BASE, first[0]);
    read_reg(REG_APPLIED_BASE + 12'(16 * 3), first[1]);
    for (int i = 0; i < 4; i++) valid_count[i] = 0;
    cycles       = core_cycle;
    loud_gaps    = 1'b1;
    band_gaps[3] = 1'b1;
    wait_updates(8, "loud gaps");
    read_reg(REG_APPLIED_BASE, last[0]);
    read_reg(REG_APPLIED_BASE + 12'(16 * 3), last[1]);
    cycles       = core_cycle - cycles;
    band_gaps[3] = 1'b0;
    loud_gaps    = 1'b0;

    expected = real'(cycles) / real'(valid_count[3]);
    change   = (real'(last[1][15:0]) / real'(last[0][15:0])) / (real'(first[1][15:0]) / real'(first[0][15:0]));
    note($sformatf("loud gaps: band 3 gain against band 0 changed by %.3f, %0d of %0d words valid",
                   change, valid_count[3], cycles));
    if (change < expected - (expected - 1.0) / 2.0 || change > expected + (expected - 1.0) / 2.0)
      fail($sformatf("loud gaps: band 3 gain against band 0 changed by %.3f, expected %.3f", change, expected));
    core_cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // Run: coef_update
  // ---------------------------------------------------------------------------
  int coef_latency = -1;

  task automatic strobe_coefs(input coef_t coefs [4], input string what);
    int earlier [4];
    int strobe_cycle;
    int low;
    int high;
    int waited;
    for (int b = 0; b < 4; b++) begin
      write_reg(REG_BAND_BASE + 12'(16 * b), 32'(coefs[b].gain));
      write_reg(REG_BAND_BASE + 12'(16 * b + 4), 32'(coefs[b].delay));
      write_reg(REG_BAND_BASE + 12'(16 * b + 8), 32'(unsigned'(coefs[b].drift)));
      offer_coef(b, coefs[b]);
      earlier[b] = switches[b];
    end
    write_reg(REG_COEF_STROBE, 32'h1);
    strobe_cycle = last_write_cycle;

    waited = 0;
    while (waited < 200 && !(switches[0] != earlier[0] && switches[1] != earlier[1]
                             && switches[2] != earlier[2] && switches[3] != earlier[3])) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("%s: not every band took the new coefficients", what));
      return;
    end

    low  = switch_low[0];
    high = switch_high[0];
    for (int b = 1; b < 4; b++) begin
      if (switch_low[b] > low) low = switch_low[b];
      if (switch_high[b] < high) high = switch_high[b];
    end
    note($sformatf("%s: new coefficients %0d core cycles after the strobe", what, low - strobe_cycle));
    if (low > high)
      fail($sformatf("%s: bands changed on different words (%0d %0d %0d %0d)", what,
                     switch_low[0], switch_low[1], switch_low[2], switch_low[3]));
    else if (low - strobe_cycle > COEF_STROBE_CYCLES + APPLY_CYCLES + TAP_TO_OUTPUT
             || high - strobe_cycle < COEF_STROBE_CYCLES + 1 + TAP_TO_OUTPUT)
      fail($sformatf("%s: output changed %0d core cycles after the strobe, expected %0d to %0d",
                     what, low - strobe_cycle, COEF_STROBE_CYCLES + 1 + TAP_TO_OUTPUT,
                     COEF_STROBE_CYCLES + APPLY_CYCLES + TAP_TO_OUTPUT));
    else if (coef_latency >= 0 && (coef_latency < low - strobe_cycle || coef_latency > high - strobe_cycle))
      fail($sformatf("%s: output changed %0d core cycles after the strobe, %0d after the last one",
                     what, low - strobe_cycle, coef_latency));
    if (low <= high) coef_latency = low - strobe_cycle;

    for (int b = 0; b < 4; b++) begin
      expect_reg(REG_APPLIED_BASE + 12'(16 * b), 32'hFFFF, 32'(coefs[b].gain), what);
      expect_reg(REG_APPLIED_BASE + 12'(16 * b + 4), 32'h1FFF_FFFF, 32'(coefs[b].delay), what);
      expect_reg(REG_APPLIED_BASE + 12'(16 * b + 8), 32'hFFFF, 32'(unsigned'(coefs[b].drift)), what);
    end
  endtask

  task automatic run_coef_update();
    coef_t coefs [4];
    delay_t below;
    delay_t above;
    below = 29'h03FD_70A3;    // 3.99 samples
    above = 29'h0402_8F5C;    // 4.01 samples
    power_up();
    start_traffic(1'b0);
    settle_traffic("coef_update", 1'b0);

    for (int step = 0; step < 6; step++) begin
      for (int b = 0; b < 4; b++) begin
        coefs[b].gain  = 16'(32'h3000 + 32'h1800 * ((b + step) % 4));
        coefs[b].delay = (step % 2 == 0 ? below : above) + 29'(b * 32'h1_0000) - 29'(step == 4 ? 29'h0100_0000 : 0);
        coefs[b].drift = 16'(step == 5 ? 0 : ((b + step) % 2 == 0 ? 32'h3000 : -32'sh2800));
      end
      if (step == 3)
        for (int b = 0; b < 4; b++) coefs[b].gain = b == 2 ? 16'hFFFF : 16'(32'h8000 | (32'h1357 * (b + 5)));
      strobe_coefs(coefs, $sformatf("update %0d", step));
      core_cycles(60);
    end

    // Drift through 1.0 samples downward, and into the upper limit
    for (int b = 0; b < 4; b++) begin
      coefs[b].gain  = 16'h4000;
      coefs[b].delay = 29'h0100_C000 + 29'(b * 32'h1000);
      coefs[b].drift = -16'sh2800;
    end
    strobe_coefs(coefs, "drift through 1.0 samples");
    core_cycles(60);
    for (int b = 0; b < 4; b++) begin
      coefs[b].delay = 29'h0FFF_4000 - 29'(b * 32'h1000);
      coefs[b].drift = 16'sh3000;
    end
    strobe_coefs(coefs, "drift into the upper limit");
    core_cycles(60);
    rounding_steps();
    check_fifo_flags("coef_update");
  endtask

  // Gain rounding next to its steps. With the same word in every cycle each lane interpolates one fixed sample.
  // The delay leaves an odd sample in every lane, so that the low bits of
  // both operands are set.
  localparam logic [ADC_WORD-1:0] STEP_WORD  = {-10'sd5, 10'sd211, -10'sd101, 10'sd37};
  localparam delay_t              STEP_DELAY = 29'h0826_6666;    // 8.15 samples

  // Gain from 0.5 to 1.0 that puts sample * gain + 8192 two below a multiple
  // of 2^14, the nearest that an odd sample and an even gain can come
  function automatic gain_t gain_below_step(input longint sample);
    for (longint gain = 'h2000; gain < 'h4000; gain++)
      if (((sample * gain + 8192) & 'h3FFF) == 'h3FFE) return gain_t'(gain);
    return '0;
  endfunction

  // Each band puts a different lane at the step, and four strobes take every
  // lane through every band
  task automatic rounding_steps();
    window_t window;
    longint  sample [LANES];
    gain_t   gain   [LANES];
    coef_t   coefs  [4];
    int      k;
    for (int w = 0; w < WINDOW_WORDS; w++) window[w] = {1'b1, STEP_WORD};
    for (int lane = 0; lane < LANES; lane++) begin
      k = TAP_ORIGIN + lane - tap_shift(STEP_DELAY);
      sample[lane] = farrow(window_sample(window, k - 1), window_sample(window, k),
                            window_sample(window, k + 1), window_sample(window, k + 2),
                            farrow_fraction(STEP_DELAY));
      gain[lane] = gain_below_step(sample[lane]);
      if (gain[lane] == 0) fail($sformatf("rounding steps: no gain for lane %0d sample %0d", lane, sample[lane]));
    end

    fixed_word = STEP_WORD;
    fixed_on   = 1'b1;
    for (int turn = 0; turn < LANES; turn++) begin
      for (int b = 0; b < 4; b++) begin
        coefs[b].gain  = gain[(b + turn) % LANES];
        coefs[b].delay = STEP_DELAY;
        coefs[b].drift = '0;
      end
      strobe_coefs(coefs, $sformatf("rounding step %0d", turn));
      core_cycles(60);
    end
    fixed_on = 1'b0;
    core_cycles(60);
  endtask

  // ---------------------------------------------------------------------------
  // Run: rate_switch
  // ---------------------------------------------------------------------------
  task automatic run_rate_switch();
    int          resume;
    logic        rate;
    logic [31:0] value;
    int          waited;
    power_up();
    start_traffic(1'b1);
    settle_traffic("rate_switch", 1'b1);
    rate = 1'b1;

    for (int i = 0; i < 8; i++) begin
      late_deserializer = i % 2;
      rate = !rate;
      switch_rate_to(rate, $sformatf("switch %0d", i), resume);
      note($sformatf("switch %0d to rate %0b: output resumed %0d core cycles after the new clock", i, rate, resume));
      if (resume < 0 || resume > RESUME_CYCLES)
        fail($sformatf("switch %0d: output resumed %0d core cycles after the new clock", i, resume));
      settle_traffic($sformatf("switch %0d", i), 1'b1, 4'hF);
      check_aligned($sformatf("after switch %0d", i));
      check_fifo_flags($sformatf("switch %0d", i));
    end

    // Core reset after adc_rate has changed and before the switch ends
    late_deserializer = 1'b1;
    open_restart(4'hF);
    write_reg(REG_RATE, 32'h0);
    waited = 0;
    while (adc_rate !== 1'b0 && waited < 2000) begin
      @(negedge clk_core_out);
      waited++;
    end
    polling = 1'b0;
    axi_lock();
    core_rst_n = 1'b0;
    core_cycles(30);
    for (int b = 0; b < 4; b++) offer_coef(b, COEF_RESET);
    core_rst_n = 1'b1;
    axi_unlock();
    waited = 0;
    do begin
      core_cycles(16);
      read_reg(REG_RATE, value);
      waited += 16;
    end while ((value[9] || value[8] !== 1'b0) && waited < 4000);
    if (value[9:8] !== 2'b00 || adc_rate !== 1'b0)
      fail($sformatf("switch interrupted by a core reset did not complete (RATE %h)", value));
    pulse_pilot(PILOT_OFFSET_WORDS);
    polling = 1'b1;
    settle_traffic("after the interrupted switch", 1'b1, 4'hF);
    check_aligned("after the interrupted switch");
    check_fifo_flags("after the interrupted switch");
  endtask

  // ---------------------------------------------------------------------------
  // Run: passthrough
  // ---------------------------------------------------------------------------
  task automatic run_passthrough();
    power_up();
    pt_traffic = 1'b1;
    pt_gaps    = 1'b1;
    repeat (2000) @(posedge pt_clk);
    if (pt_words < 1000) fail($sformatf("only %0d pass-through words seen", pt_words));
    test_mode_stops_clocks();
  endtask

  // test_mode hands every register to scan_clk, which stays low here, so the
  // core clock, aclk and the pass-through stages stop. The mode changes
  // while clk_fast is low, so that clk_core_out shows no short pulse.
  task automatic test_mode_stops_clocks();
    int cycles;
    int aclk_rises;
    int words;
    pt_traffic = 1'b0;
    repeat (4) @(posedge pt_clk);
    pt_compare = 1'b0;
    @(negedge clk_fast);
    #(SAMPLE_DELAY);
    test_mode  = 1'b1;
    cycles     = core_cycle;
    aclk_rises = aclk_count;
    words      = pt_words;
    pt_traffic = 1'b1;
    #(50.0);
    pt_traffic = 1'b0;
    if (core_cycle != cycles || aclk_count != aclk_rises)
      fail($sformatf("test_mode with scan_clk low: %0d core and %0d aclk edges", core_cycle - cycles,
                     aclk_count - aclk_rises));
    if (pt_words != words) fail("test_mode with scan_clk low: pass-through words still came out");
    @(negedge clk_fast);
    #(SAMPLE_DELAY);
    test_mode = 1'b0;
    repeat (4) @(posedge pt_clk);
    pt_compare = 1'b1;
    pt_traffic = 1'b1;
    words      = pt_words;
    repeat (100) @(posedge pt_clk);
    if (pt_words < words + 50) fail("pass-through traffic did not resume after test_mode");
  endtask

  // ---------------------------------------------------------------------------
  // Run: phases
  // ---------------------------------------------------------------------------
  // Delay that puts lane 0 on sample 3 of the word whose middle it held.
  // The filter keeps lane 0 in the middle of a word, between samples 1 and
  // 2, where the pilot of that word outweighs the other signals and every
  // product of the peak lag is positive. On sample 3 the next word's pilot
  // weighs 3/8, so where the two chips differ some products are negative.
  function automatic delay_t word_edge(input delay_t delay);
    return (delay - (delay_t'(1) << FRAC_BITS)) & ~((delay_t'(1) << FRAC_BITS) - 1);
  endfunction

  // The pilot is restarted words later than the last start, negative for
  // earlier, and every FIFO restarts. The coarse window must move each band's
  // latency by four samples a word against the new pilot. With on_edge set,
  // the filter is stopped and the coarse window is summed with lane 0 on a
  // word edge, so that the peak lag adds products of both signs, and the
  // filter takes the window when it starts again.
  task automatic pilot_moved(input int offset_words, input int words, input bit on_edge, input string what);
    longint      first [4];
    longint      moved;
    logic [31:0] value [3];
    coef_t       coef;
    for (int b = 0; b < 4; b++) first[b] = latency[b];
    if (on_edge) begin
      stop_filter(32'h0000_002F, what);
      for (int b = 0; b < 4; b++) begin
        for (int field = 0; field < 3; field++)
          read_reg(REG_APPLIED_BASE + 12'(16 * b + 4 * field), value[field]);
        coef = '{gain: value[0][15:0], delay: word_edge(value[1][28:0]), drift: value[2][15:0]};
        write_reg(REG_BAND_BASE + 12'(16 * b), 32'(coef.gain));
        write_reg(REG_BAND_BASE + 12'(16 * b + 4), 32'(coef.delay));
        write_reg(REG_BAND_BASE + 12'(16 * b + 8), 32'(coef.drift));
        offer_coef(b, coef);
      end
      write_reg(REG_COEF_STROBE, 32'h1);
      core_cycles(40);
    end
    pulse_pilot(offset_words);
    open_restart(4'hF);
    restart_fifos(4'hF);
    if (on_edge) begin
      wait_coarse_pending(4'hF, what);
      write_reg(REG_CTRL, 32'h0000_001F);
    end
    settle_traffic(what, 1'b1, 4'hF);
    check_aligned(what);
    for (int b = 0; b < 4; b++) begin
      moved = latency[b] - first[b];
      if (moved + (longint'(4 * words) << FRAC_BITS) >= PILOT_TOLERANCE
          || moved + (longint'(4 * words) << FRAC_BITS) <= -PILOT_TOLERANCE)
        fail($sformatf("%s: band %0d latency moved by %.3f samples, expected %0d", what, b,
                       real'(moved) / 16777216.0, -4 * words));
    end
  endtask

  // A band clock that stops empties that band's FIFO. Its reader then gives
  // invalid words and flags underflow, and once the clock runs again it
  // reads each word as soon as its view of the write pointer shows one, not
  // four. The band's latency therefore drops by three words, and the other
  // bands run on unchanged. The filter is stopped meanwhile, and the paused
  // bands are then restarted and acquire again.
  localparam int PAUSE_WORDS = 12;

  task automatic clock_pause(input logic [3:0] bands);
    longint      first  [4];
    int          count  [4];
    longint      moved;
    longint      expected;
    logic [31:0] status;
    int          waited;
    string       what;
    what = $sformatf("adc clocks of bands %b paused", bands);
    stop_filter(32'h0000_000F, what);
    for (int b = 0; b < 4; b++) begin
      first[b]  = latency[b];
      count[b]  = relocks[b];
    end
    open_restart(bands);
    @(posedge adc_ref);
    for (int b = 0; b < 4; b++) band_paused[b] = bands[b];
    repeat (PAUSE_WORDS) @(posedge adc_ref);
    for (int b = 0; b < 4; b++) band_paused[b] = 1'b0;

    // The checker finds each paused band's new latency
    waited = 0;
    while (waited < 3000) begin
      bit found;
      found = 1'b1;
      for (int b = 0; b < 4; b++)
        if (bands[b] && (relocks[b] == count[b] || !locked[b])) found = 1'b0;
      if (found) break;
      core_cycles(1);
      waited++;
    end
    wait_all_locked(3000, what);
    for (int b = 0; b < 4; b++) begin
      expected = bands[b] ? -(longint'(4 * (FIFO_OFFSET - 1)) << FRAC_BITS) : 0;
      moved    = latency[b] - first[b];
      if (moved - expected >= ALIGN_TOLERANCE || expected - moved >= ALIGN_TOLERANCE)
        fail($sformatf("%s: band %0d latency moved by %.3f samples, expected %.0f", what, b,
                       real'(moved) / 16777216.0, real'(expected) / 16777216.0));
    end
    read_reg(REG_STATUS, status);
    if (status[7:4] !== 4'h0 || status[19:16] !== bands)
      fail($sformatf("%s: overflow flags %b and underflow flags %b", what, status[7:4], status[19:16]));
    write_reg(REG_STATUS, 32'h000F_0000);

    restart_fifos(bands);
    wait_coarse_pending(bands, what);
    write_reg(REG_CTRL, 32'h0000_001F);
    settle_traffic(what, 1'b1, bands);
    check_aligned(what);
    check_fifo_flags(what);
  endtask

  task automatic run_phases();
    int      resume;
    realtime offsets [4] = '{0.1, 0.55, 0.3, 0.8};
    power_up();
    start_traffic(1'b1);
    settle_traffic("phases", 1'b1);
    check_aligned("phases, first pilot offset");
    check_fifo_flags("phases, first segment");
    pilot_moved(PILOT_OFFSET_WORDS + 1, 1, 1'b0, "phases, pilot one word later");

    // Other phases at both rates
    for (int k = 1; k < 4; k++) begin
      ref_offset = offsets[k];
      for (int b = 0; b < 4; b++) next_phase[b] = 0.02 + 0.09 * ((b + k) % 4);
      switch_rate_to(k % 2 == 0, $sformatf("phase set %0d", k), resume);
      settle_traffic($sformatf("phase set %0d", k), 1'b1, 4'hF);
      check_aligned($sformatf("phase set %0d", k));
      core_cycles(1000);
      check_fifo_flags($sformatf("phase set %0d", k));
    end

    // Two words later, which the widest coarse lag must find, then back by
    // one word and by two, which the lags on the other side must find
    pilot_moved(PILOT_OFFSET_WORDS + 2, 2, 1'b0, "phases, pilot two words later");
    wrong_rate_round(4'b0101, PILOT_OFFSET_WORDS + 2);
    wrong_rate_round(4'b1010, PILOT_OFFSET_WORDS + 2);
    clock_pause(4'b0011);
    pilot_moved(PILOT_OFFSET_WORDS + 1, -1, 1'b1, "phases, pilot one word earlier");
    pilot_moved(PILOT_OFFSET_WORDS - 1, -2, 1'b0, "phases, pilot two words earlier");
  endtask

  // Deserializers at the wrong rate: the bands in slow run slower than the
  // core, so their FIFOs run empty, and the others faster, so theirs run
  // full. Their adc resets and a new pilot start bring them back. The filter
  // is stopped meanwhile, because windows summed from such words would move
  // its estimates.
  task automatic wrong_rate_round(input logic [3:0] slow, input int pilot_words);
    logic [31:0] status;
    string       what;
    what = $sformatf("wrong-rate bands, slow %b", slow);
    stop_filter(32'h0000_000F, what);
    open_restart(4'hF);
    for (int b = 0; b < 4; b++) begin
      valid_count[b] = 0;
      own_period[b]  = slow[b] ? ref_period * 1.25 : ref_period * 0.8;
    end
    core_cycles(300);
    read_reg(REG_STATUS, status);
    if (status[7:4] !== ~slow || status[19:16] !== slow)
      fail($sformatf("%s: overflow flags %b and underflow flags %b", what, status[7:4], status[19:16]));
    for (int b = 0; b < 4; b++)
      if (slow[b] && valid_count[b] >= 300) fail($sformatf("%s: band %0d never ran empty", what, b));

    for (int b = 0; b < 4; b++) own_period[b] = 0.0;
    core_cycles(4);
    pulse_pilot(pilot_words);
    restart_fifos(4'hF);

    // The filter restarts once every band runs its coarse window, which
    // discards the windows summed meanwhile
    wait_coarse_pending(4'hF, what);
    write_reg(REG_CTRL, 32'h0000_001F);

    // The sticky flags outlast the restart, and each group clears alone
    read_reg(REG_STATUS, status);
    if (status[7:4] !== ~slow || status[19:16] !== slow)
      fail($sformatf("%s: after the restart overflow flags %b and underflow flags %b", what,
                     status[7:4], status[19:16]));
    write_reg(REG_STATUS, 32'h0000_00F0);
    expect_reg(REG_STATUS, 32'h000F_00F0, {12'd0, slow, 16'd0}, $sformatf("%s: overflow flags cleared", what));
    write_reg(REG_STATUS, 32'h000F_0000);
    expect_reg(REG_STATUS, 32'h000F_00F0, 32'h0, $sformatf("%s: underflow flags cleared", what));
    settle_traffic(what, 1'b1, 4'hF);
    check_aligned(what);
    check_fifo_flags(what);
  endtask

  // ---------------------------------------------------------------------------
  // Run: power_reset
  // ---------------------------------------------------------------------------
  // A power-up reset at instants spread over a clk_slow and a clk_fast
  // period, with the mux on clk_slow, and then out of a switch to a stopped
  // clk_slow. The clk_core_out monitor judges every pulse across the resets.
  localparam int POWER_RESET_CYCLES = 40;
  localparam int QUIET_CYCLES       = 200;

  task automatic expect_fast_clock(input string what);
    int first;
    clear_spans();
    first = core_cycle;
    #(32 * fast_period);
    if (core_cycle - first < 31)
      fail($sformatf("%s: %0d core cycles in 32 clk_fast periods", what, core_cycle - first));
    else if (span_high[0] != pulse_ps(fast_high) || span_high[1] != pulse_ps(fast_high)
             || span_low[0] != pulse_ps(fast_period - fast_high) || span_low[1] != pulse_ps(fast_period - fast_high))
      fail($sformatf("%s: clk_core_out high %0d to %0d ps and low %0d to %0d ps, not clk_fast", what,
                     span_high[0], span_high[1], span_low[0], span_low[1]));
  endtask

  task automatic to_reduced(input string what);
    logic [31:0] value;
    int          waited;
    open_restart(4'hF);
    write_reg(REG_RATE, 32'h0);
    waited = 0;
    do begin
      core_cycles(8);
      read_reg(REG_RATE, value);
      waited++;
    end while ((value[8] || value[9]) && waited < 200);
    if (value[9:8] !== 2'b00) fail($sformatf("%s: RATE reads %h after the switch to reduced rate", what, value));
  endtask

  // Asserts both resets now, holds them for POWER_RESET_CYCLES clk_fast
  // periods and releases them. The clock may stop meanwhile, so the hold
  // is timed, not counted.
  task automatic power_reset(input string what);
    polling    = 1'b0;
    aclk_watch = 1'b0;
    open_restart(4'hF);
    clear_spans();
    quiet_from  = core_cycle + QUIET_EDGES;
    quiet_seen  = 1'b0;
    quiet_watch = 1'b1;
    core_rst_n  = 1'b0;
    aresetn     = 1'b0;
    #(POWER_RESET_CYCLES * fast_period);
    core_rst_n  = 1'b1;
    aresetn     = 1'b1;
    for (int b = 0; b < 4; b++) offer_coef(b, COEF_RESET);
  endtask

  // After the release the mux runs clk_fast, RATE and adc_rate read full
  // rate, and no band is valid until CTRL enables the bands again
  task automatic after_power_reset(input string what, input int cut_before);
    int release_cycle;
    if (short_pulses != cut_before)
      note($sformatf("%s: %0d clk_core_out pulses under %0d ps, the shortest %0d ps high and %0d ps low", what,
                     short_pulses - cut_before, MIN_PULSE_PS, span_high[0], span_low[0]));
    expect_fast_clock(what);
    release_cycle = core_cycle;
    aclk_watch    = 1'b1;
    axi_unlock();
    expect_reg(REG_RATE, 32'h0000_0301, 32'h0000_0101, $sformatf("%s: RATE", what));
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: CTRL", what));
    if (adc_rate !== 1'b1) fail($sformatf("%s: adc_rate %b after the power-up reset", what, adc_rate));
    while (core_cycle - release_cycle < QUIET_CYCLES) core_cycles(1);
    quiet_watch = 1'b0;
    write_reg(REG_CTRL, 32'h0000_000F);
  endtask

  task automatic run_power_reset();
    realtime slow_offsets [7] = '{0.02, 0.21, 0.40, 0.59, 0.68, 0.93, 1.17};
    realtime fast_offsets [7] = '{0.01, 0.13, 0.26, 0.41, 0.47, 0.60, 0.76};
    realtime offset;
    int      first;
    int      cut;
    int      waited;
    string   what;
    power_up();
    write_reg(REG_CTRL, 32'h0000_000F);

    // Mux on clk_slow, reset at an instant after an edge of either clock
    for (int i = 0; i < 16; i++) begin
      what = $sformatf("power-up reset %0d at reduced rate", i);
      to_reduced(what);
      axi_lock();
      if (i < 7) begin
        @(posedge clk_slow);
        offset = slow_offsets[i];
      end else if (i < 14) begin
        @(posedge clk_fast);
        offset = fast_offsets[i - 7];
      end else begin
        offset = real'($urandom_range(1332)) / 1000.0;
      end
      #(offset);
      note($sformatf("%s, clk_slow %b, clk_fast %b", what, clk_slow, clk_fast));
      cut = short_pulses;
      power_reset(what);
      after_power_reset(what, cut);
    end

    // Switch to a clk_slow that has stopped, which only a power-up reset ends
    for (int i = 0; i < 4; i++) begin
      what = $sformatf("power-up reset %0d out of a switch to a stopped clk_slow", i);
      slow_stopped = 1'b1;
      open_restart(4'hF);
      write_reg(REG_RATE, 32'h0);
      axi_lock();
      waited = 0;
      do begin
        first = core_cycle;
        #(20.0);
        waited++;
      end while (core_cycle != first && waited < 100);
      if (core_cycle != first) fail($sformatf("%s: clk_core_out still runs 2 us after the switch", what));
      @(posedge clk_fast);
      #(fast_offsets[2 * i]);
      note($sformatf("%s, clk_core_out stopped, clk_fast %b", what, clk_fast));
      cut = short_pulses;
      power_reset(what);
      after_power_reset(what, cut);
      slow_stopped = 1'b0;
    end
    settle_traffic("after the power-up resets", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: late_pilot
  // ---------------------------------------------------------------------------
  function automatic void clear_correlation();
    for (int b = 0; b < 4; b++) begin
      chip_sum[b] = 0;
      for (int k = 0; k < 5; k++) corr_sum[b][k] = 0;
    end
    corr_cycles = 0;
  endfunction

  // Lane 0 against the chips over the next cycles
  task automatic correlate_span(input int cycles);
    clear_correlation();
    corr_on     = 1'b1;
    core_cycles(cycles);
    corr_on     = 1'b0;
  endtask

  // Lateness in words of the peak, which is 0 while lane 0 sits within
  // half a word of the on-time chip
  function automatic int peak_lateness(input int band);
    int peak;
    peak = -2;
    for (int k = -1; k <= 2; k++)
      if (corr_sum[band][k + 2] > corr_sum[band][peak + 2]) peak = k;
    return peak;
  endfunction

  function automatic string lateness_sums(input int band);
    return $sformatf("sums %0d %0d %0d %0d %0d at lateness -2 to +2", corr_sum[band][0], corr_sum[band][1],
                     corr_sum[band][2], corr_sum[band][3], corr_sum[band][4]);
  endfunction

  // The bands and the filter are enabled before the pilot starts, so no
  // coarse window may begin yet. The pilot then starts while the filter is
  // stopped, and a band that reports itself acquired must already sit on it.
  localparam int LATE_PILOT_CYCLES = 1000;

  task automatic run_late_pilot();
    logic [31:0] value;
    int          start;
    int          started;
    pilot_from = 1 << 30;
    power_up();
    polling = 1'b1;
    write_reg(REG_CTRL, 32'h0000_001F);
    start = core_cycle;
    do begin
      core_cycles(64);
      read_reg(REG_UPDATES, value);
    end while (value == 0 && core_cycle - start < 4096);
    note($sformatf("late_pilot: %0d filter updates without a pilot", value));
    stop_filter(32'h0000_000F, "late_pilot");

    // pilot_start high for 6 core cycles
    @(negedge clk_core_out);
    #(SAMPLE_DELAY);
    pilot_start = 1'b1;
    started     = core_cycle;
    restart_pilot_source(PILOT_RESTART_EDGES, PILOT_OFFSET_WORDS);
    pilot_from = pilot_index;
    core_cycles(6);
    pilot_start = 1'b0;

    while (core_cycle < pilot_cycle + PILOT_PAIRING + 8) core_cycles(1);
    correlate_span(started + LATE_PILOT_CYCLES - core_cycle);
    read_reg(REG_STATUS, value);
    for (int b = 0; b < 4; b++) begin
      note($sformatf("late_pilot: band %0d acquired %b, lane 0 %0d words late, %s", b, value[b],
                     peak_lateness(b), lateness_sums(b)));
      if (value[b] && peak_lateness(b) != 0)
        fail($sformatf("late_pilot: band %0d reports itself acquired with lane 0 %0d words late of the pilot (%s)",
                       b, peak_lateness(b), lateness_sums(b)));
    end

    // With the filter running again every band ends on the pilot
    write_reg(REG_CTRL, 32'h0000_001F);
    settle_traffic("late_pilot", 1'b1);
    wait_updates(2, "late_pilot");
    correlate_span(1024);
    for (int b = 0; b < 4; b++)
      if (peak_lateness(b) != 0)
        fail($sformatf("late_pilot: band %0d lane 0 %0d words late of the pilot with the filter running (%s)",
                       b, peak_lateness(b), lateness_sums(b)));
    check_aligned("late_pilot");
  endtask

  // ---------------------------------------------------------------------------
  // Run: switch_pilot
  // ---------------------------------------------------------------------------
  // Each band's latency against the on-time chip, within tolerance
  task automatic check_on_chip(input longint tolerance, input string what);
    longint expected;
    longint offset;
    wait_all_locked(3000, what);
    core_cycles(4);
    expected = (longint'(4 * (PILOT_PAIRING + pilot_cycle - pilot_index)) << FRAC_BITS)
             - (longint'(3) << (FRAC_BITS - 1));
    for (int b = 0; b < 4; b++) begin
      offset = latency[b] - expected;
      note($sformatf("%s: band %0d %.3f words from the on-time chip", what, b, real'(offset) / 67108864.0));
      if (offset > tolerance || offset < -tolerance)
        fail($sformatf("%s: band %0d %.3f words from the on-time chip, more than %.3f", what, b,
                       real'(offset) / 67108864.0, real'(tolerance) / 67108864.0));
    end
  endtask

  // The pilot source keeps its own count through each switch, and
  // pilot_start comes up to 1,200 core cycles after RATE bit 9 reads 0. The
  // deserializers take most of the settling time, so that the count slips
  // by several words.
  localparam longint SWITCH_TOLERANCE = (longint'(8) << FRAC_BITS) / 25;   // 0.08 word
  localparam int     CONVERGE_UPDATES = 6;
  localparam int     SETTLED_UPDATES  = 8;
  localparam int     PILOT_PAUSE      = 1200;

  task automatic run_switch_pilot();
    int   resume;
    int   pause;
    logic rate;
    power_up();
    start_traffic(1'b1);
    settle_traffic("switch_pilot", 1'b1);
    wait_updates(CONVERGE_UPDATES, "switch_pilot");
    check_on_chip(SWITCH_TOLERANCE, "switch_pilot before the switches");
    rate              = 1'b1;
    late_deserializer = 1'b1;
    for (int i = 0; i < 2; i++) begin
      rate  = !rate;
      pause = i == 0 ? $urandom_range(PILOT_PAUSE) : PILOT_PAUSE / 4 + $urandom_range(PILOT_PAUSE * 3 / 4);
      switch_rate_to(rate, $sformatf("switch_pilot switch %0d", i), resume, 1'b0);
      core_cycles(pause);
      pulse_pilot(PILOT_OFFSET_WORDS);
      wait_updates(SETTLED_UPDATES, $sformatf("switch_pilot switch %0d", i));
      check_on_chip(SWITCH_TOLERANCE, $sformatf("switch_pilot switch %0d, pilot %0d cycles after it", i, pause));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: pilot_loss
  // ---------------------------------------------------------------------------
  // Once the pilot is gone no measurement is valid, so each update only
  // predicts. The drift stays as it was, the delay moves by the drift, and
  // the gain by its own drift, whose variance starts at 2^-50 per cycle
  // squared and keeps it well within GAIN_MOVE of its last value here.
  localparam int     PILOT_UPDATES  = 15;
  localparam int     LOSS_UPDATES   = 20;
  localparam int     LOSS_SKIPPED   = 2;
  localparam real    AMPLITUDE_SPAN = 0.12;
  localparam int     AMPLITUDE_CYCLES = 1024;
  localparam int     A_REF          = 64;
  localparam longint DELAY_ON_CHIP  = (longint'(4) << FRAC_BITS) / 10;    // 0.1 word
  localparam real    GAIN_MOVE      = 1.0 / 128.0;
  localparam longint DELAY_MOVE     = longint'(1) << (FRAC_BITS - 8);
  localparam int     DRIFT_SLACK_CYCLES = 2048;   // windows against read times

  task automatic read_applied(output coef_t coefs [4]);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      read_reg(REG_APPLIED_BASE + 12'(16 * b), value);
      coefs[b].gain = value[15:0];
      read_reg(REG_APPLIED_BASE + 12'(16 * b + 4), value);
      coefs[b].delay = value[28:0];
      read_reg(REG_APPLIED_BASE + 12'(16 * b + 8), value);
      coefs[b].drift = value[15:0];
    end
  endtask

  task automatic run_pilot_loss();
    int          levels [4] = '{16, 24, 32, 40};
    coef_t       base  [4];
    coef_t       now   [4];
    int          base_cycle;
    logic [31:0] first;
    logic [31:0] value;
    real         amplitude;
    longint      predicted;
    longint      moved;
    longint      reach;
    bit          reported [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    for (int b = 0; b < 4; b++) begin
      pilot_level[b]  = levels[b];
      common_range[b] = 0;
      noise_range[b]  = 2;
    end
    power_up();
    start_traffic(1'b1);
    settle_traffic("pilot_loss", 1'b1);
    do begin
      core_cycles(64);
      read_reg(REG_UPDATES, value);
    end while (value < PILOT_UPDATES - 3 && $realtime < RUN_LIMIT);

    // The filter has brought every band onto the pilot at A_REF. Over a
    // short span E + O + L also holds the chips' own correlation at lags 1
    // and 2, about 9% over 512 cycles, so it is taken against the same sum
    // of the chips alone.
    correlate_span(AMPLITUDE_CYCLES);
    check_on_chip(DELAY_ON_CHIP, "pilot_loss with the pilot");
    for (int b = 0; b < 4; b++) begin
      amplitude = real'(corr_sum[b][1] + corr_sum[b][2] + corr_sum[b][3]) / real'(chip_sum[b]);
      note($sformatf("pilot_loss: band %0d pilot of %0d steps at %.2f output steps", b, levels[b], amplitude));
      if (amplitude < A_REF * (1.0 - AMPLITUDE_SPAN) || amplitude > A_REF * (1.0 + AMPLITUDE_SPAN))
        fail($sformatf("pilot_loss: band %0d pilot at %.2f output steps, not within 12%% of %0d", b, amplitude, A_REF));
    end

    // Pilot gone just after an update has started, noise of 6 steps. That
    // update and the next may still hold windows of the pilot. The poll
    // then stops, so that all applied values are read within one update.
    // Each prediction moves the delay by a few parts in 10^5 of a sample,
    // which can leave the output unchanged for longer than the checker
    // searches back for a load, so the checker only follows the output
    // until the filter stops and it locks again.
    do begin
      core_cycles(16);
      read_reg(REG_UPDATES, first);
    end while (first < PILOT_UPDATES && $realtime < RUN_LIMIT);
    do begin
      core_cycles(4);
      read_reg(REG_UPDATES, value);
    end while (value == first && $realtime < RUN_LIMIT);
    for (int b = 0; b < 4; b++) begin
      pilot_level[b] = 0;
      noise_range[b] = 6;
    end
    polling = 1'b0;
    open_restart(4'hF);
    note($sformatf("pilot_loss: pilot stopped after %0d updates", value));
    first = value;
    read_applied(now);
    for (int b = 0; b < 4; b++) offer_coef(b, now[b]);
    for (int k = 1; k <= LOSS_UPDATES; k++) begin
      do begin
        core_cycles(16);
        read_reg(REG_UPDATES, value);
      end while (value - first < k && $realtime < RUN_LIMIT);
      read_applied(now);
      for (int b = 0; b < 4; b++) offer_coef(b, now[b]);
      note($sformatf("pilot_loss: update %0d gains %h %h %h %h delays %h %h %h %h", k, now[0].gain, now[1].gain,
                     now[2].gain, now[3].gain, now[0].delay, now[1].delay, now[2].delay, now[3].delay));
      if (k == LOSS_SKIPPED) begin
        base       = now;
        base_cycle = core_cycle;
      end
      if (k <= LOSS_SKIPPED) continue;
      for (int b = 0; b < 4; b++) begin
        if (reported[b]) continue;
        predicted = longint'(base[b].delay) + longint'($signed(base[b].drift)) * (core_cycle - base_cycle);
        moved     = longint'(now[b].delay) - predicted;
        reach     = DELAY_MOVE + longint'(abs_drift(base[b].drift)) * DRIFT_SLACK_CYCLES;
        if (now[b].drift !== base[b].drift) begin
          fail($sformatf("pilot_loss: update %0d after the pilot stopped: band %0d drift %h, was %h", k, b,
                         now[b].drift, base[b].drift));
          reported[b] = 1'b1;
        end else if (moved > reach || -moved > reach) begin
          fail($sformatf("pilot_loss: update %0d after the pilot stopped: band %0d delay %h, the drift predicts %h",
                         k, b, now[b].delay, delay_t'(predicted)));
          reported[b] = 1'b1;
        end else if (real'(now[b].gain) > real'(base[b].gain) * (1.0 + GAIN_MOVE) + 4.0
                     || real'(now[b].gain) < real'(base[b].gain) * (1.0 - GAIN_MOVE) - 4.0) begin
          fail($sformatf("pilot_loss: update %0d after the pilot stopped: band %0d gain %h, was %h", k, b,
                         now[b].gain, base[b].gain));
          reported[b] = 1'b1;
        end
      end
    end
    stop_filter(32'h0000_000F, "pilot_loss");
    read_applied(now);
    for (int b = 0; b < 4; b++) offer_coef(b, now[b]);
    settle_traffic("pilot_loss with the filter stopped", 1'b0);
  endtask

  function automatic int abs_drift(input logic [15:0] drift);
    return drift[15] ? -int'($signed(drift)) : int'(drift);
  endfunction

  // ---------------------------------------------------------------------------
  // Run: adc_reset_status
  // ---------------------------------------------------------------------------
  // STATUS 11:8 shows each adc side in reset, and clears a few core cycles
  // after the adc side leaves it, whether or not the band is enabled
  localparam int ADC_STATUS_CYCLES = 24;

  task automatic run_adc_reset_status();
    logic [3:0] in_reset;
    power_up(4'hF);
    in_reset = 4'hF;
    expect_reg(REG_STATUS, 32'h0000_0F00, 32'h0000_0F00, "adc resets held after power-up");
    for (int b = 0; b < 4; b++) begin
      @(negedge adc_clk[b]);
      adc_rst_n[b] = 1'b1;
      in_reset[b]  = 1'b0;
      core_cycles(ADC_STATUS_CYCLES);
      expect_reg(REG_STATUS, 32'h0000_0F00, {20'd0, in_reset, 8'd0},
                 $sformatf("%0d core cycles after the adc reset of band %0d ended, CTRL 0", ADC_STATUS_CYCLES, b));
    end
    core_cycles(200);
    expect_reg(REG_STATUS, 32'h0000_0F00, 32'h0, "200 core cycles after the adc resets ended, CTRL 0");

    // The bands run, then band 2's adc side is reset alone while it is
    // disabled
    start_traffic(1'b0);
    settle_traffic("adc_reset_status", 1'b0);
    open_restart(4'h4);
    write_reg(REG_CTRL, 32'h0000_000B);
    @(negedge adc_clk[2]);
    adc_rst_n[2] = 1'b0;
    core_cycles(30);
    expect_reg(REG_STATUS, 32'h0000_0F00, 32'h0000_0400, "adc reset of disabled band 2");
    @(negedge adc_clk[2]);
    adc_rst_n[2] = 1'b1;
    core_cycles(ADC_STATUS_CYCLES);
    expect_reg(REG_STATUS, 32'h0000_0F00, 32'h0,
               $sformatf("%0d core cycles after the adc reset of disabled band 2 ended", ADC_STATUS_CYCLES));
    write_reg(REG_CTRL, 32'h0000_000F);
    settle_traffic("adc_reset_status, band 2 enabled again", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: limit_rise
  // ---------------------------------------------------------------------------
  // Band 2 sits at the upper delay limit with its sticky flag cleared. A
  // load of 2^-24 samples with a drift of -12,576 leaves the limit for the
  // load cycle alone and reaches the lower one in the next, which is a new
  // rise. The flag is cleared once by an AXI reset and once by W1C.
  localparam int LIMIT_READ_CYCLES = 350;

  task automatic limit_after_drop(input string what);
    write_reg(REG_BAND_BASE + 12'h24, 32'h0000_0001);
    write_reg(REG_BAND_BASE + 12'h28, 32'h0000_CEE0);
    offer_coef(2, '{gain: GAIN_RESET, delay: 29'h1, drift: 16'hCEE0});
    write_reg(REG_COEF_STROBE, 32'h1);
    core_cycles(LIMIT_READ_CYCLES);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0040_0000, $sformatf("%s: delay limit flags", what));
    expect_reg(REG_APPLIED_BASE + 12'h24, 32'h1FFF_FFFF, 32'h0000_0001, $sformatf("%s: APPLIED_DELAY 2", what));
    expect_reg(REG_APPLIED_BASE + 12'h28, 32'h0000_FFFF, 32'h0000_CEE0, $sformatf("%s: APPLIED_DRIFT 2", what));
  endtask

  task automatic run_limit_rise();
    power_up();
    start_traffic(1'b0);
    settle_traffic("limit_rise", 1'b0);
    write_reg(REG_CTRL, 32'h0000_002F);

    // Cleared by the AXI reset
    manual_coefs(2, GAIN_RESET, 29'h1000_0000, 16'h0);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0040_0000, "band 2 at the upper limit");
    polling = 1'b0;
    axi_lock();
    axi_cycle();
    aresetn = 1'b0;
    hold_axi_reset(30, 1'b1, "limit_rise");
    release_axi_reset("limit_rise");
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0, "AXI reset at the upper limit");
    write_reg(REG_CTRL, 32'h0000_002F);
    limit_after_drop("limit_rise after the AXI reset");

    // Cleared by W1C
    manual_coefs(2, GAIN_RESET, DELAY_RESET, 16'h0);
    write_reg(REG_STATUS, 32'h00F0_0000);
    manual_coefs(2, GAIN_RESET, 29'h1000_0000, 16'h0);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0040_0000, "band 2 at the upper limit again");
    write_reg(REG_STATUS, 32'h0040_0000);
    expect_reg(REG_STATUS, 32'h00F0_0000, 32'h0, "W1C at the upper limit");
    limit_after_drop("limit_rise after the W1C");
    settle_traffic("limit_rise", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: coarse_restart
  // ---------------------------------------------------------------------------
  // Each band's pilot source is placed so that, at the reset delay, lane 0
  // leads the on-time chip by a word in bands 0 and 2 and trails it by a word
  // in bands 1 and 3, whatever latency the FIFO start gave. Every band then
  // takes a whole-word step from its first coarse window. Another coarse
  // window falls due while that step is still on its way from the filter,
  // and it must not add the step a second time.
  localparam int COARSE_UPDATES   = 6;      // updates followed after the second restart
  localparam int BROADCAST_CYCLES = 24;     // UPDATES moving to the new delay on aln_data
  localparam int COARSE_WAIT      = 1500;
  localparam int UPDATE_WAIT      = 4096;

  int coarse_lateness [4] = '{-1, 1, -1, 1};
  int coarse_levels   [4] = '{16, 40, 24, 32};

  // Latency that puts lane 0 of a band on the on-time chip of the last
  // pilot restart
  function automatic longint on_time_latency(input int band);
    return (longint'(4 * (PILOT_PAIRING + pilot_cycle - pilot_index - pilot_shift[band])) << FRAC_BITS)
         - (longint'(3) << (FRAC_BITS - 1));
  endfunction

  // pilot_start high for 6 core cycles. With place set, each band's source
  // first moves by whole words from the latency that the checker found.
  task automatic hold_pilot_start(input bit place);
    longint offset;
    @(negedge clk_core_out);
    #(SAMPLE_DELAY);
    pilot_start = 1'b1;
    restart_pilot_source(PILOT_RESTART_EDGES, PILOT_OFFSET_WORDS);
    if (place) begin
      for (int b = 0; b < 4; b++) begin
        pilot_shift[b] = 0;
        offset         = latency[b] - on_time_latency(b) + (longint'(2) << FRAC_BITS);
        pilot_shift[b] = coarse_lateness[b] - int'(offset >>> (FRAC_BITS + 2));
      end
    end
    core_cycles(6);
    pilot_start = 1'b0;
  endtask

  // Power-up, bands and filter enabled, then pilot_start. Returns once every
  // band's coarse window has run and before any update has taken one.
  task automatic first_coarse_windows(input string what);
    logic [31:0] status;
    int          start;
    for (int b = 0; b < 4; b++) begin
      pilot_level[b]  = coarse_levels[b];
      common_range[b] = 0;
      noise_range[b]  = 2;
    end
    power_up();
    polling = 1'b1;
    write_reg(REG_CTRL, 32'h0000_001F);

    // A lock kept from before the power-up lasts only until the first valid
    // words, so the latency is taken once every band has given some
    start = core_cycle;
    while (aln_valid !== 4'hF && core_cycle - start < 3000) core_cycles(1);
    core_cycles(8);
    wait_all_locked(3000, what);
    core_cycles(64);
    close_restart();
    hold_pilot_start(1'b1);
    note($sformatf("%s: pilot sources %0d %0d %0d %0d words late", what, pilot_shift[0], pilot_shift[1],
                   pilot_shift[2], pilot_shift[3]));

    // Lane 0 at the reset delay while the windows run
    while (core_cycle < pilot_cycle + PILOT_PAIRING + 8) core_cycles(1);
    clear_correlation();
    corr_on = 1'b1;
    start   = core_cycle;
    do read_reg(REG_STATUS, status);
    while (status[15:12] != 4'h0 && core_cycle - start < COARSE_WAIT);
    corr_on = 1'b0;
    if (status[15:12] != 4'h0)
      fail($sformatf("%s: coarse windows still due %0d core cycles after pilot_start (STATUS %h)", what,
                     COARSE_WAIT, status));
    expect_reg(REG_UPDATES, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: UPDATES once the first coarse windows have run", what));
    for (int b = 0; b < 4; b++)
      if (peak_lateness(b) != coarse_lateness[b])
        fail($sformatf("%s: band %0d lane 0 %0d words late at the reset delay, expected %0d (%s)", what, b,
                       peak_lateness(b), coarse_lateness[b], lateness_sums(b)));
  endtask

  task automatic wait_update(inout logic [31:0] seen, input string what);
    logic [31:0] count;
    int          start;
    start = core_cycle;
    do read_reg(REG_UPDATES, count);
    while (count == seen && core_cycle - start < UPDATE_WAIT);
    if (count == seen) fail($sformatf("%s: no filter update in %0d core cycles", what, UPDATE_WAIT));
    seen = count;
  endtask

  // After each update STATUS and APPLIED_DELAY are read, and lane 0 is
  // correlated until the next broadcast. The first update applies the first
  // windows' steps, and the span after it shows the word that a FIFO
  // restart may still have moved each band. With fixed_step set no FIFO has
  // restarted, so that word must be 0.
  task automatic follow_coarse_steps(input bit fixed_step, input string what);
    logic [31:0] seen;
    logic [31:0] status;
    logic [31:0] value;
    longint      delay   [4];
    longint      settled [4];
    longint      first_step;
    longint      word;
    word = longint'(4) << FRAC_BITS;
    seen = 0;
    wait_update(seen, what);
    for (int k = 1; k <= COARSE_UPDATES; k++) begin
      core_cycles(BROADCAST_CYCLES);
      clear_correlation();
      corr_on = 1'b1;
      read_reg(REG_STATUS, status);
      for (int b = 0; b < 4; b++) begin
        read_reg(REG_APPLIED_BASE + 12'(16 * b + 4), value);
        delay[b] = longint'(value[28:0]);
      end
      wait_update(seen, what);
      corr_on = 1'b0;
      note($sformatf("%s: update %0d STATUS %h, delays %h %h %h %h, lane 0 %0d %0d %0d %0d words late", what, k,
                     status, delay[0], delay[1], delay[2], delay[3], peak_lateness(0), peak_lateness(1),
                     peak_lateness(2), peak_lateness(3)));

      for (int b = 0; b < 4; b++) begin
        if (status[b] && peak_lateness(b) != 0)
          fail($sformatf("%s: band %0d reads acquired after update %0d with lane 0 %0d words late of the pilot (%s)",
                         what, b, k, peak_lateness(b), lateness_sums(b)));
        if (k == 1) begin
          first_step = longint'(DELAY_RESET) - coarse_lateness[b] * word;
          if (delay[b] - first_step >= ALIGN_TOLERANCE || first_step - delay[b] >= ALIGN_TOLERANCE)
            fail($sformatf("%s: band %0d APPLIED_DELAY %h after the first coarse windows, expected %h", what, b,
                           delay[b], first_step));
          if (fixed_step && peak_lateness(b) != 0)
            fail($sformatf("%s: band %0d lane 0 %0d words late after its whole-word step (%s)", what, b,
                           peak_lateness(b), lateness_sums(b)));
          settled[b] = delay[b] - peak_lateness(b) * word;
        end else if (delay[b] - settled[b] >= ALIGN_TOLERANCE || settled[b] - delay[b] >= ALIGN_TOLERANCE) begin
          fail($sformatf("%s: band %0d APPLIED_DELAY %h after update %0d, its steps lead to %h", what, b,
                         delay[b], k, settled[b]));
        end

        // Only a band whose own steps reach a limit may set its flag
        if (status[20 + b] && settled[b] > word / 4 && settled[b] < longint'(16) * (word / 4) - word / 4)
          fail($sformatf("%s: band %0d delay limit flag set after update %0d (STATUS %h)", what, b, k, status));
      end
    end
    if (status[3:0] != 4'hF)
      fail($sformatf("%s: not every band acquired %0d updates after the restart (STATUS %h)", what,
                     COARSE_UPDATES, status));
  endtask

  task automatic end_coarse_run(input string what);
    settle_traffic(what, 1'b1);
    for (int b = 0; b < 4; b++) begin
      pilot_shift[b]  = 0;
      pilot_level[b]  = 160;
      common_range[b] = 96;
      noise_range[b]  = 24;
    end
  endtask

  task automatic run_coarse_restart();
    first_coarse_windows("coarse_restart");
    hold_pilot_start(1'b0);
    follow_coarse_steps(1'b1, "coarse_restart");
    end_coarse_run("coarse_restart");
  endtask

  // ---------------------------------------------------------------------------
  // Run: coarse_adc_reset
  // ---------------------------------------------------------------------------
  // Every adc side is reset for 12 to 21 core cycles just after the first
  // coarse windows, so each FIFO restarts while the step is on its way.
  task automatic run_coarse_adc_reset();
    int length [4];
    first_coarse_windows("coarse_adc_reset");
    open_restart(4'hF);
    for (int b = 0; b < 4; b++) length[b] = $urandom_range(21, 12);
    note($sformatf("coarse_adc_reset: adc resets of %0d %0d %0d %0d core cycles", length[0], length[1],
                   length[2], length[3]));
    @(negedge clk_core_out);
    adc_rst_n = 4'h0;
    for (int cycle = 1; cycle <= 21; cycle++) begin
      core_cycles(1);
      for (int b = 0; b < 4; b++)
        if (cycle == length[b]) adc_rst_n[b] = 1'b1;
    end
    follow_coarse_steps(1'b0, "coarse_adc_reset");
    end_coarse_run("coarse_adc_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Start, watchdog and verdict
  // ---------------------------------------------------------------------------
  string test;
  string also;

  // Runs named by +also, separated by commas, follow the first in turn, each
  // from a power-up reset
  task automatic run_test(input string name);
    note($sformatf("run %s, clk_fast period %.4f ns", name, fast_period));
    case (name)
      "workload":         run_workload();
      "reduced":          run_reduced();
      "axi":              run_axi();
      "reset_core":       run_reset_core();
      "reset_axi":        run_reset_axi();
      "reset_adc":        run_reset_adc();
      "reset_pt":         run_reset_pt();
      "valid_gaps":       run_valid_gaps();
      "coef_update":      run_coef_update();
      "rate_switch":      run_rate_switch();
      "passthrough":      run_passthrough();
      "phases":           run_phases();
      "power_reset":      run_power_reset();
      "late_pilot":       run_late_pilot();
      "switch_pilot":     run_switch_pilot();
      "pilot_loss":       run_pilot_loss();
      "adc_reset_status": run_adc_reset_status();
      "limit_rise":       run_limit_rise();
      "coarse_restart":   run_coarse_restart();
      "coarse_adc_reset": run_coarse_adc_reset();
      default:            fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    failures        = 0;
    axi_ticket      = 0;
    axi_serving     = 0;
    axi_timeout     = 64;
    aclk_watch      = 1'b0;
    aclk_last_cycle = 0;
    aclk_primed     = 1'b0;
    known_watch     = 1'b0;
    scan_clk        = 1'b0;
    pilot_start     = 1'b0;
    pilot_index     = 1 << 30;
    pilot_cycle     = 0;
    pilot_from      = -(1 << 30);
    loud_gaps       = 1'b0;
    fixed_on        = 1'b0;
    fixed_word      = '0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    core_rst_n      = 1'b0;
    aresetn         = 1'b0;
    adc_rst_n       = '0;
    pt_rst_n        = 1'b0;
    s_axi_awvalid   = 1'b0;
    s_axi_awaddr    = '0;
    s_axi_wvalid    = 1'b0;
    s_axi_wdata     = '0;
    s_axi_wstrb     = '0;
    s_axi_bready    = 1'b1;
    s_axi_arvalid   = 1'b0;
    s_axi_araddr    = '0;
    s_axi_rready    = 1'b1;
    s_axi_awready_seen = 1'b0;
    s_axi_wready_seen  = 1'b0;
    s_axi_bvalid_seen  = 1'b0;
    s_axi_arready_seen = 1'b0;
    s_axi_rvalid_seen  = 1'b0;
    for (int b = 0; b < 4; b++) begin
      band_phase[b]      = 0.05 + 0.1 * b;
      next_phase[b]      = band_phase[b];
      band_gaps[b]       = 1'b0;
      band_paused[b]     = 1'b0;
      own_period[b]      = 0.0;
      restart_open[b]    = 1'b1;
      candidate[b]       = COEF_RESET;
      candidate_count[b] = 0;
      polled[b]          = COEF_RESET;
      valid_count[b]     = 0;
    end

    if (!$value$plusargs("test=%s", test)) test = "workload";
    run_test(test);
    if ($value$plusargs("also=%s", also)) begin
      int from;
      from = 0;
      for (int i = 0; i <= also.len(); i++) begin
        if (i < also.len() && also[i] != ",") continue;
        run_test(also.substr(from, i - 1));
        from = i + 1;
      end
    end
    finish_run();
  end

  function automatic logic [3:0] unexplained();
    logic [3:0] bands;
    for (int b = 0; b < 4; b++) bands[b] = known_watch && !locked[b] && !restart_open[b];
    return bands;
  endfunction

  task automatic finish_run();
    int total;
    int waited;
    // A load shortly before the end is explained once the poll has seen it
    waited = 0;
    while (known_watch && waited < 800 && unexplained() != 0) begin
      core_cycles(1);
      waited++;
    end
    polling = 1'b0;
    for (int b = 0; b < 4; b++)
      if (unexplained() & (4'b1 << b))
        fail($sformatf("band %0d output still unexplained at the end of the run", b));
    total = failures + pt_errors;
    for (int b = 0; b < 4; b++) total += checker_errors[b];
    note($sformatf("shortest clk_core_out pulse %0d ps, checker relocks %0d %0d %0d %0d",
                   shortest_pulse_ps, relocks[0], relocks[1], relocks[2], relocks[3]));
    if (short_pulses > 1) fail($sformatf("%0d clk_core_out pulses under %0d ps", short_pulses, MIN_PULSE_PS));
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
