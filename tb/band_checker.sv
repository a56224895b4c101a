// =============================================================================
// band_checker.sv : bit-exact check of one band's aligned output
// =============================================================================

`timescale 1ns/1ps

module band_checker
  import langur_pkg::*;
  import langur_model_pkg::*;
#(
  parameter int BAND    = 0,
  parameter int HISTORY = 4096
) (
  input  logic        sample_clk,
  input  logic        sample_on,
  input  logic        aln_valid,
  input  aln_word_t   aln_data,
  input  fifo_word_t  last_word,
  input  int          word_count,
  input  logic        restart_open,
  input  coef_t       candidate,
  input  int          candidate_count,
  output logic        locked,
  output longint      latency,
  output int          switch_low,
  output int          switch_high,
  output int          switches,
  output int          relocks,
  output int          errors
);

  // ---------------------------------------------------------------------------
  // Search limits
  // ---------------------------------------------------------------------------
  localparam int OUT_HISTORY    = 2048;
  localparam int MIN_VALID      = 6;      // valid words that confirm a new hypothesis
  localparam int SWITCH_BACK    = 32;     // output words a load may precede the first mismatch
  localparam int LOAD_BACK      = 160;    // the same for the newest set, whose change may show late
  localparam int LOAD_WAIT      = 96;     // core cycles from a mismatch to the first resolution
  localparam int ATTEMPT_GAP    = 32;     // core cycles between resolution attempts
  localparam int OFFSET_SPAN    = 64;     // FIFO and pipeline latency searched, words
  localparam int RESOLVE_LIMIT  = 1500;   // core cycles an unexplained output may last
  localparam int CANDIDATES     = 8;
  localparam int MAX_HYPOTHESES = 512;
  localparam int REFINE_STEPS   = 1;      // Farrow fraction steps a restart hypothesis may be off
  localparam int REFINE_LIMIT   = 256;    // drift steps searched at most
  localparam int SEARCH_SPAN    = 256;    // output words kept for a search while a restart is allowed

  // The span counts the drift steps by which the delay is still unknown
  // after a restart, because no output word has yet told them apart.
  //
  // A load that moves the delay by less than the output resolves matches at
  // every start word searched, up to (SWITCH_BACK + 1) x CANDIDATES +
  // LOAD_BACK - SWITCH_BACK = 392 hypotheses for one offset. A shorter list
  // can drop the true one, which then fails the band later.
  typedef struct {
    int     offset;
    delay_t delay;
    coef_t  coef;
    int     span;
  } hypothesis_t;

  // ---------------------------------------------------------------------------
  // Input words as the deserializer model drove them
  // ---------------------------------------------------------------------------
  fifo_word_t  words [HISTORY];

  always @(word_count) begin
    if (word_count >= 0) words[word_count % HISTORY] = last_word;
  end

  // ---------------------------------------------------------------------------
  // History of the output
  // ---------------------------------------------------------------------------
  int          cycle;
  logic        seen_valid  [OUT_HISTORY];
  aln_word_t   seen_data   [OUT_HISTORY];
  int          seen_count  [OUT_HISTORY];
  logic        seen_open   [OUT_HISTORY];

  hypothesis_t hypotheses[$];
  hypothesis_t old_hypotheses[$];
  coef_t       coefs[$];
  int          coef_seen;
  bit          searching;
  bit          reported;
  int          first_bad;
  int          last_attempt;
  int          first_bad_open;
  int          last_switch;

  // Prediction for output word t from the words captured before it
  function automatic bit predict(input int t, input int offset, input delay_t delay,
                                 input gain_t gain, output logic valid, output aln_word_t data);
    window_t window;
    int      newest;
    newest = t + offset;
    if (newest - (WINDOW_WORDS - 1) < 0) return 0;
    if (newest > seen_count[t % OUT_HISTORY]) return 0;
    if (newest - (WINDOW_WORDS - 1) <= word_count - HISTORY) return 0;
    for (int w = 0; w < WINDOW_WORDS; w++)
      window[w] = words[(newest - (WINDOW_WORDS - 1) + w) % HISTORY];
    valid = window_valid(window, delay);
    data  = band_word(window, delay, gain);
    return 1;
  endfunction

  function automatic bit agrees(input int t, input int offset, input delay_t delay,
                                input gain_t gain);
    logic      valid;
    aln_word_t data;
    int        slot;
    slot = t % OUT_HISTORY;
    if (!predict(t, offset, delay, gain, valid, data)) return 0;
    if (seen_valid[slot] != valid) return seen_open[slot] && !seen_valid[slot];
    return !valid || seen_data[slot] == data;
  endfunction

  // Replays words from..to under one hypothesis; returns the delay after them
  function automatic bit replay(input int from, input int to, input int offset,
                                inout delay_t delay, input coef_t coef);
    for (int t = from; t <= to; t++) begin
      if (!agrees(t, offset, delay, coef.gain)) return 0;
      delay = delay_step(delay, coef.drift);
    end
    return 1;
  endfunction

  function automatic int abs_drift(input drift_t drift);
    return drift < 0 ? -int'(drift) : int'(drift);
  endfunction

  function automatic void add_unique(ref hypothesis_t list[$], input hypothesis_t entry);
    foreach (list[i])
      if (list[i].offset == entry.offset && list[i].delay == entry.delay && list[i].coef == entry.coef)
        return;
    if (list.size() < MAX_HYPOTHESES) list.push_back(entry);
  endfunction

  function automatic int valid_count(input int from, input int to);
    int count;
    count = 0;
    for (int t = from; t <= to; t++)
      if (seen_valid[t % OUT_HISTORY]) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Resolution after a mismatch
  // ---------------------------------------------------------------------------
  // A coefficient load keeps the FIFO offset and sets the delay exactly on
  // the word where it appears. A restart may move the offset, and the delay
  // then continues, maybe paused while the band was held, or is reloaded.
  function automatic bit resolve_load(input int t);
    hypothesis_t found[$];
    int          low;
    int          high;
    delay_t      delay;
    int          offsets[$];
    low  = t + 1;
    high = -1;

    // A load keeps the FIFO offset, so only the distinct offsets matter
    foreach (old_hypotheses[h])
      if (!(old_hypotheses[h].offset inside {offsets})) offsets.push_back(old_hypotheses[h].offset);

    foreach (offsets[o]) begin
      for (int start = first_bad; start >= first_bad - LOAD_BACK && start > last_switch; start--) begin
        foreach (coefs[k]) begin
          if (start < first_bad - SWITCH_BACK && k != coefs.size() - 1) continue;
          delay = delay_clamp(longint'(coefs[k].delay));
          if (replay(start, t, offsets[o], delay, coefs[k])) begin
            add_unique(found, '{offset: offsets[o], delay: delay, coef: coefs[k], span: 0});
            if (start < low) low = start;
            if (start > high) high = start;
          end
        end
      end
    end
    if (found.size() == 0) return 0;
    hypotheses  = found;
    switch_low  = low;
    switch_high = high;
    last_switch = low;
    switches++;
    return 1;
  endfunction

  // The output shows the delay only to 2^-12 samples, so after a restart
  // its low bits may be wrong by a few Farrow steps until a load sets them.
  // Such a hypothesis may move by that much when the output tells it apart.
  function automatic bit resolve_refine(input int t);
    hypothesis_t found[$];
    delay_t      delay;
    int          reach;
    foreach (old_hypotheses[h]) begin
      if (old_hypotheses[h].span == 0 || old_hypotheses[h].coef.drift == 0) continue;
      reach = old_hypotheses[h].span + REFINE_STEPS * ((1 << 12) / abs_drift(old_hypotheses[h].coef.drift) + 1);
      if (reach > REFINE_LIMIT) reach = REFINE_LIMIT;
      for (int n = -reach; n <= reach; n++) begin
        delay = delay_clamp(longint'(old_hypotheses[h].delay) + longint'(old_hypotheses[h].coef.drift) * n);
        if (replay(first_bad, t, old_hypotheses[h].offset, delay, old_hypotheses[h].coef))
          add_unique(found, '{offset: old_hypotheses[h].offset, delay: delay,
                              coef: old_hypotheses[h].coef, span: old_hypotheses[h].span});
      end
    end
    if (found.size() == 0) return 0;
    hypotheses = found;
    return 1;
  endfunction

  function automatic bit resolve_restart(input int t);
    hypothesis_t found[$];
    hypothesis_t starts[$];
    delay_t      delay;
    delay_t      last_delay;
    int          begin_at;
    int          base;
    longint      shifted;
    int          pause;

    // Segment since the last invalid word
    begin_at = first_bad - SWITCH_BACK;
    if (begin_at < 1) begin_at = 1;
    for (int u = begin_at; u <= t; u++)
      if (!seen_valid[u % OUT_HISTORY]) begin_at = u + 1;
    if (begin_at > t || valid_count(begin_at, t) < MIN_VALID) return 0;

    // The band may have paused for the invalid stretch before the segment
    pause = 0;
    for (int u = begin_at - 1; u > begin_at - OUT_HISTORY + 8 && u > 0; u--) begin
      if (seen_valid[u % OUT_HISTORY]) break;
      pause++;
    end

    // Delays to try at the segment's first word
    foreach (coefs[k])
      starts.push_back('{offset: 0, delay: delay_clamp(longint'(coefs[k].delay)), coef: coefs[k], span: 0});
    foreach (old_hypotheses[h]) begin
      last_delay = '1;
      for (int n = -64; n <= pause + 64; n++) begin
        shifted = longint'(old_hypotheses[h].delay)
                + longint'(old_hypotheses[h].coef.drift) * (begin_at - first_bad - n);
        delay = delay_clamp(shifted);
        if (delay[28:12] == last_delay[28:12] && (delay[11:0] != 0) == (last_delay[11:0] != 0)) begin
          starts[$].span++;
          continue;
        end
        last_delay = delay;
        starts.push_back('{offset: 0, delay: delay, coef: old_hypotheses[h].coef, span: 1});
        if (old_hypotheses[h].coef.drift == 0) break;
      end
    end

    base = seen_count[begin_at % OUT_HISTORY] - begin_at;
    for (int offset = base; offset >= base - OFFSET_SPAN; offset--) begin
      foreach (starts[s]) begin
        if (!agrees(begin_at, offset, starts[s].delay, starts[s].coef.gain)) continue;
        delay = starts[s].delay;
        if (replay(begin_at, t, offset, delay, starts[s].coef))
          add_unique(found, '{offset: offset, delay: delay, coef: starts[s].coef, span: starts[s].span});
      end
    end
    if (found.size() == 0) return 0;
    hypotheses  = found;
    last_switch = begin_at;
    relocks++;
    return 1;
  endfunction

  function automatic void report(input int t);
    logic      valid;
    aln_word_t data;
    int        slot;
    slot = first_bad % OUT_HISTORY;
    errors++;
    $display("BENCH FAIL: band %0d output at core cycle %0d matches no hypothesis (seen valid %0b data %h)",
             BAND, first_bad, seen_valid[slot], seen_data[slot]);
    foreach (old_hypotheses[h]) begin
      if (predict(first_bad, old_hypotheses[h].offset, old_hypotheses[h].delay,
                  old_hypotheses[h].coef.gain, valid, data))
        $display("  expected valid %0b data %h (offset %0d, delay %h, gain %h, drift %0d)",
                 valid, data, old_hypotheses[h].offset, old_hypotheses[h].delay,
                 old_hypotheses[h].coef.gain, old_hypotheses[h].coef.drift);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle check
  // ---------------------------------------------------------------------------
  initial begin
    cycle        = 0;
    locked       = 1'b0;
    latency      = 0;
    switch_low   = 0;
    switch_high  = 0;
    switches     = 0;
    relocks      = 0;
    errors       = 0;
    searching    = 1'b1;
    reported     = 1'b0;
    first_bad    = 1;
    last_attempt = 0;
    first_bad_open = 0;
    last_switch    = 0;
    coef_seen    = 0;
    coefs.push_back(COEF_RESET);
  end

  // Only a fall from 1 after power-up is a cycle, so that a start from X
  // counts none
  bit sample_high;

  always @(posedge sample_clk) sample_high = 1'b1;

  function automatic void check_word();
    hypothesis_t kept[$];
    int          slot;
    bit          known;

    cycle++;
    slot = cycle % OUT_HISTORY;
    seen_valid[slot] = aln_valid;
    seen_data[slot]  = aln_data;
    seen_count[slot] = word_count;
    seen_open[slot]  = restart_open;

    // Coefficient sets that a load may bring
    if (candidate_count != coef_seen) begin
      coef_seen = candidate_count;
      known = 1'b0;
      foreach (coefs[k])
        if (coefs[k] == candidate) known = 1'b1;
      if (!known) begin
        coefs.push_back(candidate);
        if (coefs.size() > CANDIDATES) void'(coefs.pop_front());
      end
      last_attempt = 0;
    end

    if (!searching) begin
      foreach (hypotheses[h]) begin
        if (agrees(cycle, hypotheses[h].offset, hypotheses[h].delay, hypotheses[h].coef.gain)) begin
          kept.push_back(hypotheses[h]);
          kept[$].delay = delay_step(hypotheses[h].delay, hypotheses[h].coef.drift);
        end
      end
      if (kept.size() != 0) begin
        hypotheses = kept;
      end else begin
        searching      = 1'b1;
        reported       = 1'b0;
        first_bad      = cycle;
        old_hypotheses = hypotheses;
        last_attempt   = 0;
      end
    end

    // Resolution waits for the coefficient poll, because an older set can
    // mimic a new load for a few words
    if (searching && aln_valid && cycle - first_bad >= LOAD_WAIT
        && (last_attempt == 0 || cycle - last_attempt >= ATTEMPT_GAP)) begin
      if (valid_count(first_bad, cycle) >= MIN_VALID) begin
        last_attempt = cycle;
        if (resolve_load(cycle) || resolve_refine(cycle) || (restart_open && resolve_restart(cycle)))
          searching = 1'b0;
      end
    end
    if (searching && restart_open) begin
      first_bad_open = cycle;
      if (cycle - first_bad > SEARCH_SPAN) first_bad = cycle - SEARCH_SPAN;
    end
    if (searching && !restart_open && !reported
        && cycle - first_bad > RESOLVE_LIMIT && cycle - first_bad_open > RESOLVE_LIMIT) begin
      reported = 1'b1;
      report(cycle);
    end

    locked = !searching;
    if (!searching) latency = (longint'(3 - 4 * hypotheses[0].offset) << FRAC_BITS)
                              + longint'(hypotheses[0].delay);
  endfunction

  always @(negedge sample_clk) begin
    if (sample_high && sample_on) check_word();
    sample_high = 1'b0;
  end

endmodule
