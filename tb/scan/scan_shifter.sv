// =============================================================================
// scan_shifter.sv : drives and compares patterns through scan chains
// =============================================================================

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  int unsigned lengths [CHAINS];
  bit          inverted [CHAINS];
  int unsigned states [CHAINS];
  int unsigned mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int unsigned longest;
  int unsigned window;
  int unsigned total;
  int unsigned cycle;
  int unsigned seed;
  bit          sent [];

  // Chain lengths and end inversions
  initial begin
    string name;
    int unsigned value;

    done = 1'b0;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=", chain);
      if (!$value$plusargs({name, "%d"}, value)) begin
        $fatal(1, "SCAN FAIL no +length%0d", chain);
      end
      lengths[chain] = value;
      name = $sformatf("inverted%0d=", chain);
      if (!$value$plusargs({name, "%d"}, value)) begin
        $fatal(1, "SCAN FAIL no +inverted%0d", chain);
      end
      inverted[chain] = value[0];
      if (lengths[chain] == 0) begin
        $fatal(1, "SCAN FAIL chain %0d has no flops", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      states[chain] = 32'h9e37_79b9 * (chain + 1) ^ seed;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Every chain compares more bits than it holds, so that each bit seen
    // has passed through every one of its flops.
    window = longest + 64;
    total = longest + window;
    sent = new[CHAINS * total];
    cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = next_bit(chain);
    end
  end

  // Xorshift stream of one chain
  function automatic bit next_bit(int chain);
    int unsigned state;

    state = states[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    states[chain] = state;
    sent[chain * total + cycle] = state[0];
    return state[0];
  endfunction

  // Compare, then shift in the next bit
  always @(negedge clock) begin
    if (!done) begin
      cycle++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + window) begin
          if (scan_out[chain] !== (sent[chain * total + cycle - lengths[chain]] ^ inverted[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle - lengths[chain];
            end
            mismatches[chain]++;
          end
        end
        if (cycle < total) begin
          scan_in[chain] <= next_bit(chain);
        end
      end
      if (cycle >= total) begin
        report();
        done = 1'b1;
      end
    end
  end

  // Result
  task automatic report();
    int unsigned failed;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d flops, inverted %0d, %0d of %0d bits wrong, first at bit %0d",
                 chain, lengths[chain], inverted[chain], mismatches[chain], window, first_mismatch[chain]);
      end else begin
        $display("chain %0d: %0d flops, inverted %0d, %0d bits through", chain, lengths[chain], inverted[chain],
                 window);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains after %0d shift cycles", failed, CHAINS, total);
    end else begin
      $display("SCAN PASS %0d chains after %0d shift cycles", CHAINS, total);
    end
  endtask

endmodule
