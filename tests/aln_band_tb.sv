// =============================================================================
// aln_band_tb.sv : band partition bench of the shipped sums
// =============================================================================

`timescale 1ns / 1ps

module aln_band_tb;

  import langur_pkg::*;
  import langur_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int      LAGS          = CORR_LAGS;
  localparam int      COUNT         = LAGS + 3;
  localparam int      PILOT_PAIRING = 24;        // P
  localparam int      PILOT_RELOAD  = 2;         // cfg_pilot_start on the pin to chip 0
  localparam int      RESET_ACTS    = 3;         // core_rst_n low on the pin to reset values
  localparam int      SHIP_MIN      = 1;
  localparam int      SHIP_MAX      = 16;
  localparam int      MAX_CYCLES    = 6000;
  localparam int      LIMIT_CYCLES  = 5000;
  localparam realtime ADC_PHASE     = 0.37ns;

  // ---------------------------------------------------------------------------
  // Partition
  // ---------------------------------------------------------------------------
  logic                  adc_clk;
  logic                  adc_rst_n;
  logic                  adc_valid;
  logic [ADC_WORD-1:0]   adc_data;
  logic                  aln_valid;
  logic [ALN_WORD-1:0]   aln_data;
  logic                  nbr_in_valid;
  logic [ALN_BITS-1:0]   nbr_in_data;
  logic                  nbr_out_valid;
  logic [ALN_BITS-1:0]   nbr_out_data;
  logic                  clk_core;
  logic                  core_rst_n;
  logic                  coef_load;
  logic [GAIN_BITS-1:0]  coef_gain;
  logic [DELAY_BITS-1:0] coef_delay;
  logic [DRIFT_BITS-1:0] coef_drift;
  logic                  coef_pending;
  logic                  cfg_enable;
  logic                  cfg_hold;
  logic [1:0]            cfg_window;
  logic                  cfg_pilot_start;
  logic                  sum_valid;
  logic                  sum_first;
  logic                  sum_coarse;
  logic [SUM_BITS-1:0]   sum_data;
  logic                  stat_hold_ack;
  logic                  stat_adc_reset;
  logic                  stat_overflow;
  logic                  stat_underflow;
  logic                  stat_coarse;
  logic                  stat_delay_limit;
  logic                  test_mode;
  logic                  scan_en;
  logic [3:0]            scan_in;
  logic [3:0]            scan_out;

  aln_band dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  realtime period;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    period   = period_ns * 1ns;
    clk_core = 1'b0;
    forever begin
      #(period / 2) clk_core = ~clk_core;
    end
  end

  // The forwarded clock runs at the core rate with a phase of its own.
  initial begin
    adc_clk = 1'b0;
    #ADC_PHASE;
    forever begin
      #(period / 2) adc_clk = ~adc_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Misses
  // ---------------------------------------------------------------------------
  int misses = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= 20) $display("MISS at %0.3f ns: %s", $realtime / 1ns, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  // Band data has a gap in about one word of 24 and the neighbour one in ten,
  // so that invalid words and pairs are left out of the sums.
  always @(negedge adc_clk) begin
    adc_valid <= ($urandom_range(23, 0) != 0);
    adc_data  <= {$urandom(), $urandom()};
  end

  always @(negedge clk_core) begin
    nbr_in_valid <= ($urandom_range(9, 0) != 0);
    nbr_in_data  <= ALN_BITS'($urandom());
  end

  // ---------------------------------------------------------------------------
  // Histories by core cycle
  // ---------------------------------------------------------------------------
  // Cycle n lies between core edges n and n + 1. Outputs are read just before
  // edge n + 1, and inputs as that edge samples them.
  int     cycle = 0;
  int     x [];
  bit     x_valid [];
  int     neighbour [];
  bit     neighbour_valid [];
  int     chip [];
  bit     chip_known [];

  initial begin
    x               = new[MAX_CYCLES];
    x_valid         = new[MAX_CYCLES];
    neighbour       = new[MAX_CYCLES];
    neighbour_valid = new[MAX_CYCLES];
    chip            = new[MAX_CYCLES];
    chip_known      = new[MAX_CYCLES];
  end

  // ---------------------------------------------------------------------------
  // Window check
  // ---------------------------------------------------------------------------
  // The latency from the last cycle of a window to its first shipped sum is
  // not fixed at the pins, so it is taken from the first window whose sums
  // fit exactly one latency and kept for all later ones.
  int ship_delay = -1;
  int epoch      = 0;
  int windows    = 0;
  int coarse_windows [2];
  int fine_windows [2];
  int content_windows [2];
  int coarse_start = -1;

  function automatic bit window_content(input int first, input int length);
    for (int t = first - SHIP_MAX - length + 1; t <= first - SHIP_MIN; t++)
      if (t >= 0 && x_valid[t]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit pilot_known(input int start, input int length);
    for (int t = start; t < start + length; t++)
      if (x_valid[t])
        for (int i = -2; i <= 2; i++)
          if (t - PILOT_PAIRING + i < 0 || !chip_known[t - PILOT_PAIRING + i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_window(input int first, input int length, input bit coarse,
                                       input longint shipped [$]);
    longint expected [];
    bit     content;
    bit     unpaired;
    bit     same;
    int     found;
    int     fits;
    int     start;
    string  kind;

    kind    = coarse ? "coarse" : "fine";
    content = window_content(first, length);
    unpaired = 1'b0;
    found   = -1;
    fits = 0;
    windows++;

    // Latency search
    for (int delay = SHIP_MIN; delay <= SHIP_MAX; delay++) begin
      if (ship_delay >= 0 && delay != ship_delay) continue;
      start = first - delay - length + 1;
      if (start < 0) continue;
      if (!pilot_known(start, length)) begin
        unpaired = 1'b1;
        continue;
      end
      window_sums(x, x_valid, chip, neighbour, neighbour_valid, start, length, PILOT_PAIRING, LAGS,
                  coarse, expected);
      same = 1'b1;
      for (int i = 0; i < COUNT; i++)
        if (shipped[i] != expected[i]) same = 1'b0;
      if (same) begin
        if (found < 0) found = delay;
        fits++;
      end
    end

    if (found < 0 && unpaired) begin
      miss($sformatf("%s window shipped at cycle %0d holds words paired with chips before the restart",
                     kind, first));
    end else if (found < 0) begin
      start = first - (ship_delay >= 0 ? ship_delay : SHIP_MIN) - length + 1;
      window_sums(x, x_valid, chip, neighbour, neighbour_valid, start, length, PILOT_PAIRING, LAGS,
                  coarse, expected);
      miss($sformatf("%s window of %0d cycles shipped at cycle %0d differs from the model at every latency",
                     kind, length, first));
      for (int i = 0; i < COUNT; i++)
        $display("  sum %2d shipped %0d, expected %0d at cycles %0d to %0d", i, shipped[i],
                 expected[i], start, start + length - 1);
    end else if (fits == 1 && ship_delay < 0) begin
      ship_delay = found;
    end

    // Coarse window order
    if (content) content_windows[epoch]++;
    if (coarse) begin
      coarse_windows[epoch]++;
      coarse_start = first - (found >= 0 ? found : SHIP_MIN) - length + 1;
      if (coarse_windows[epoch] > 1)
        miss($sformatf("second coarse window after one FIFO start, shipped at cycle %0d", first));
      if (watch_order && content_windows[epoch] > 2)
        miss($sformatf("coarse window shipped at cycle %0d comes late after the FIFO start", first));
    end else if (content) begin
      fine_windows[epoch]++;
      if (watch_order && coarse_windows[epoch] == 0 && content_windows[epoch] > 1)
        miss($sformatf("fine window shipped at cycle %0d where the coarse window was due", first));
    end
    if (found >= 0)
      $display("window at cycle %0d: %s, %0d cycles, %s, shipped %0d cycles after its end", first, kind,
               length, content ? "matches the model" : "empty", found);
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  logic [PRBS_BITS-1:0] pilot_state;
  bit                   pilot_running = 1'b0;
  int                   pilot_reload  = -1;
  bit                   in_reset      = 1'b0;
  bit                   judging       = 1'b0;
  bit                   awaiting      = 1'b0;
  int                   low_since     = 0;
  bit                   open          = 1'b0;
  int                   open_first;
  bit                   open_coarse;
  longint               open_sums [$];

  // Runs that restart the FIFO by its adc reset leave the window order to
  // the sums run, and a run that holds coef_pending checks the order itself
  bit watch_sums  = 1'b1;
  bit watch_order = 1'b1;

  always @(posedge clk_core) begin
    if (cycle < MAX_CYCLES && watch_sums) begin
      x[cycle]               = int'($signed(aln_data[ALN_BITS-1:0]));
      x_valid[cycle]         = (aln_valid === 1'b1);
      neighbour[cycle]       = int'($signed(nbr_in_data));
      neighbour_valid[cycle] = (nbr_in_valid === 1'b1);

      // Pilot generator
      if (cfg_pilot_start === 1'b1) pilot_reload = cycle + PILOT_RELOAD;
      if (cycle == pilot_reload) begin
        pilot_state   = PRBS_SEED;
        pilot_running = 1'b1;
      end
      chip[cycle]       = prbs_chip(pilot_state);
      chip_known[cycle] = pilot_running;
      if (pilot_running) pilot_state = prbs_next(pilot_state);

      // Core reset
      if (core_rst_n !== 1'b1) begin
        if (!in_reset) begin
          in_reset      = 1'b1;
          low_since     = cycle;
          pilot_running = 1'b0;
          open          = 1'b0;
          if (judging) epoch = 1;
        end
        if (cycle >= low_since + RESET_ACTS) begin
          judging  = 1'b1;
          awaiting = 1'b1;
          if (sum_valid !== 1'b0 || sum_first !== 1'b0 || sum_coarse !== 1'b0)
            miss($sformatf("sum_valid %b, sum_first %b, sum_coarse %b in reset, cycle %0d",
                           sum_valid, sum_first, sum_coarse, cycle));
        end
      end else begin
        in_reset = 1'b0;
      end

      // Sum pins
      if (judging && !in_reset) begin
        if (sum_valid !== 1'b1 && (sum_first !== 1'b0 || sum_coarse !== 1'b0))
          miss($sformatf("sum_valid %b with sum_first %b, sum_coarse %b at cycle %0d%s", sum_valid,
                         sum_first, sum_coarse, cycle, awaiting ? ", before the first window after reset" : ""));
        if (sum_valid === 1'b1) begin
          if (awaiting && sum_first !== 1'b1)
            miss($sformatf("first sum after reset at cycle %0d without sum_first", cycle));
          awaiting = 1'b0;
          if (sum_first === 1'b1) begin
            if (open)
              miss($sformatf("window shipped at cycle %0d cut short after %0d sums", open_first,
                             open_sums.size()));
            open        = 1'b1;
            open_first  = cycle;
            open_coarse = (sum_coarse === 1'b1);
            open_sums   = {};
          end else if (!open) begin
            miss($sformatf("sum_valid without sum_first at cycle %0d", cycle));
          end
          if (open) begin
            open_sums.push_back(longint'($signed(sum_data)));
            if ((sum_coarse === 1'b1) != open_coarse)
              miss($sformatf("sum_coarse changes within the window shipped at cycle %0d", open_first));
          end
        end else if (open) begin
          open = 1'b0;
          if (open_sums.size() != COUNT)
            miss($sformatf("window shipped at cycle %0d has %0d sums, not %0d", open_first,
                           open_sums.size(), COUNT));
          else
            check_window(open_first, 256 << cfg_window, open_coarse, open_sums);
        end
      end
    end
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pulse_pilot();
    @(negedge clk_core);
    cfg_pilot_start = 1'b1;
    @(negedge clk_core);
    cfg_pilot_start = 1'b0;
  endtask

  task automatic wait_windows(input int run, input int fine);
    wait (coarse_windows[run] >= 1 && fine_windows[run] >= fine);
  endtask

  task automatic run_sums();
    // Both resets, then the pilot restart before the first valid word
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(4);
    pulse_pilot();
    core_cycles(8);
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
    wait_windows(0, 3);

    // Core reset alone in mid-window, with the band disabled until the pilot
    // has restarted, and longer windows after it
    core_cycles(100);
    core_rst_n = 1'b0;
    cfg_enable = 1'b0;
    cfg_window = 2'd1;
    core_cycles(12);
    core_rst_n = 1'b1;
    core_cycles(4);
    pulse_pilot();
    core_cycles(4);
    cfg_enable = 1'b1;
    wait_windows(1, 3);
    core_cycles(4);
    $display("%0d windows checked, first sum %0d cycles after the end of a window", windows, ship_delay);
  endtask

  // ---------------------------------------------------------------------------
  // Adc reset under hold
  // ---------------------------------------------------------------------------
  // The adc side leaves reset on the fourth adc_clk edge after adc_rst_n
  // rises. stat_adc_reset follows through the two-stage synchronizer and the
  // pin register, so it must fall within five core edges of that adc edge,
  // whether or not the band is held.
  localparam int STATUS_EDGES = 5;

  task automatic wait_valid(input int limit, input string what);
    int waited;
    waited = 0;
    while (aln_valid !== 1'b1 && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (aln_valid !== 1'b1) miss($sformatf("no valid aligned word %0d core cycles %s", limit, what));
  endtask

  task automatic run_adc_reset_status();
    watch_sums = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(4);
    pulse_pilot();
    core_cycles(8);
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
    wait_valid(200, "after the first FIFO start");
    core_cycles(50);

    // Band held, then its adc side reset
    @(negedge clk_core);
    cfg_hold = 1'b1;
    repeat (50) if (stat_hold_ack !== 1'b1) core_cycles(1);
    if (stat_hold_ack !== 1'b1) miss("no stat_hold_ack 50 core cycles after cfg_hold rose");
    @(negedge clk_core);
    adc_rst_n = 1'b0;
    core_cycles(30);
    if (stat_adc_reset !== 1'b1) miss($sformatf("stat_adc_reset %b with adc_rst_n low for 30 cycles", stat_adc_reset));

    // Release shortly after an adc_clk fall, so that the fourth rising edge
    // after it is known
    @(negedge adc_clk);
    #10ps;
    adc_rst_n = 1'b1;
    repeat (3) @(posedge adc_clk);
    #10ps;
    if (stat_adc_reset !== 1'b1)
      miss($sformatf("stat_adc_reset %b before the fourth adc_clk edge after the release", stat_adc_reset));
    @(posedge adc_clk);
    repeat (STATUS_EDGES) @(posedge clk_core);
    #10ps;
    if (stat_adc_reset !== 1'b0)
      miss($sformatf("stat_adc_reset %b %0d core edges after the adc side left reset", stat_adc_reset, STATUS_EDGES));
    repeat (20) begin
      @(negedge clk_core);
      if (stat_adc_reset !== 1'b0) begin
        miss("stat_adc_reset set in the 20 core cycles after the adc side left reset, with the band held");
        break;
      end
    end

    // Hold released, then the band runs again
    cfg_hold = 1'b0;
    wait_valid(200, "after the hold was released");
    if (stat_adc_reset !== 1'b0) miss("stat_adc_reset set after the hold was released");
    core_cycles(20);
    $display("adc reset under hold checked");
  endtask

  // ---------------------------------------------------------------------------
  // Coarse window held back by coef_pending
  // ---------------------------------------------------------------------------
  // The FIFO start makes a coarse window due while coef_pending is high. The
  // windows stay fine and stat_coarse stays high until coef_pending falls,
  // and the coarse window then begins at the next window boundary. Its
  // words reach aln_data a few cycles ahead of the band's own window count,
  // which the bounds allow for.
  localparam int PENDING_CYCLES = 3 * 256 + 100;
  localparam int PENDING_SLACK  = 16;

  task automatic run_coarse_pending();
    int  fall;
    int  waited;
    bit  shipped;
    bit  low;
    watch_order = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(4);
    coef_pending = 1'b1;
    pulse_pilot();
    core_cycles(8);
    @(negedge adc_clk);
    adc_rst_n = 1'b1;

    shipped = 1'b0;
    low     = 1'b0;
    for (int i = 0; i < PENDING_CYCLES; i++) begin
      @(negedge clk_core);
      if (!shipped && coarse_windows[0] != 0) begin
        miss($sformatf("coarse window shipped at cycle %0d while coef_pending was high", cycle));
        shipped = 1'b1;
      end
      if (!low && i >= 100 && stat_coarse !== 1'b1) begin
        miss($sformatf("stat_coarse %b at cycle %0d with a coarse window due and coef_pending high",
                       stat_coarse, cycle));
        low = 1'b1;
      end
    end
    if (fine_windows[0] < 2)
      miss($sformatf("%0d fine windows while coef_pending was high for %0d cycles", fine_windows[0], PENDING_CYCLES));

    @(negedge clk_core);
    coef_pending = 1'b0;
    fall         = cycle;
    waited       = 0;
    while (coarse_windows[0] == 0 && waited < 2 * 256 + 64) begin
      core_cycles(1);
      waited++;
    end
    if (coarse_windows[0] == 0) begin
      miss($sformatf("no coarse window %0d cycles after coef_pending fell", waited));
    end else if (coarse_start < fall - PENDING_SLACK || coarse_start > fall + 256 + PENDING_SLACK) begin
      miss($sformatf("coarse window from cycle %0d, coef_pending fell at cycle %0d", coarse_start, fall));
    end
    core_cycles(20);
    if (stat_coarse !== 1'b0) miss($sformatf("stat_coarse %b after the coarse window", stat_coarse));
    wait_windows(0, fine_windows[0] + 2);
    core_cycles(4);
    $display("coarse window from cycle %0d, coef_pending fell at cycle %0d", coarse_start, fall);
  endtask

  initial begin
    string test;

    core_rst_n      = 1'b0;
    adc_rst_n       = 1'b0;
    coef_load       = 1'b0;
    coef_gain       = GAIN_RESET;
    coef_delay      = DELAY_RESET;
    coef_drift      = '0;
    coef_pending    = 1'b0;
    cfg_enable      = 1'b1;
    cfg_hold        = 1'b0;
    cfg_window      = 2'd0;
    cfg_pilot_start = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    coarse_windows  = '{0, 0};
    fine_windows    = '{0, 0};
    content_windows = '{0, 0};

    if (!$value$plusargs("test=%s", test)) test = "sums";
    case (test)
      "sums":             run_sums();
      "adc_reset_status": run_adc_reset_status();
      "coarse_pending":   run_coarse_pending();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $error("unknown test");
        $finish;
      end
    endcase

    if (misses != 0) begin
      $display("BENCH FAIL %0d misses", misses);
      $error("the band differs from the specification");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ns;
    #(LIMIT_CYCLES * period);
    $display("BENCH FAIL watchdog after %0d core cycles, %0d windows checked", LIMIT_CYCLES, windows);
    $error("watchdog");
    $finish;
  end

endmodule
