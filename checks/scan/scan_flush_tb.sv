module scan_flush_tb;

  `include "harness.svh"
  `include "chains.svh"

  localparam time HALF_PERIOD = 2.5ns;   // shift clock, 5.0 ns
  localparam int MARGIN = 32;

  logic [63:0] random_state = 64'h5DEECE66D0B1A5ED;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  function automatic logic [CHAINS-1:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[CHAINS-1:0];
  endfunction

  // SHIFT ONE CLOCK DOMAIN
  // Only the domain's own clock runs, so a flop on the other clock stops its
  // chain. Each chain must return every bit exactly LENGTH edges after it
  // went in, inverted where the chain has an odd number of inversions.
  task automatic shift(input bit ring);
    logic [CHAINS-1:0] sent [$];
    logic [CHAINS-1:0] mask = '0;
    int longest = 0;
    int steps;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING[chain] == ring) begin
        mask[chain] = 1'b1;
        if (LENGTH[chain] > longest) begin
          longest = LENGTH[chain];
        end
      end
    end
    steps = 2 * longest + MARGIN;

    for (int step = 0; step <= steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mask[chain] && step >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[step - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = step;
            end
            mismatches[chain]++;
          end
        end
      end
      if (step == steps) begin
        break;
      end

      sent.push_back(next_random() & mask);
      scan_in = sent[step];
      #HALF_PERIOD;
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        core_clk = 1'b1;
      end
      #HALF_PERIOD;
      ring_clk = 1'b0;
      core_clk = 1'b0;
    end
  endtask

  initial begin
    int failed = 0;

    clear_inputs();
    test_mode = 1'b1;
    scan_en = 1'b1;
    #HALF_PERIOD;

    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > LENGTH[chain]) begin
        $display("chain %2d  %s  length %5d  %s  %5d bits compared  PASS", chain,
                 RING[chain] ? "ring_clk" : "core_clk", LENGTH[chain],
                 INVERT[chain] ? "inverting    " : "non-inverting", compared[chain]);
      end else begin
        failed++;
        $display("chain %2d  %s  length %5d  %s  %5d of %5d bits wrong, first after %0d edges  FAIL",
                 chain, RING[chain] ? "ring_clk" : "core_clk", LENGTH[chain],
                 INVERT[chain] ? "inverting    " : "non-inverting", mismatches[chain],
                 compared[chain], first_mismatch[chain]);
      end
    end

    if (failed) begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
