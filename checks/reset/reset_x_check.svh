// UNKNOWN OUTPUTS
// Sampled in the middle of every core_clk cycle. Cycle n ends with the
// (n+1)th rising edge of core_clk, and the resets fall in cycle 0.
int cycle = 0;
int failed = 0;
int last_unknown = -1;
bit checking = 1'b0;
int unknown_cycles [OUTPUTS];
int first_unknown [OUTPUTS];

always @(posedge core_clk) begin
  cycle <= cycle + 1;
end

always @(negedge core_clk) begin
  if (|unknown) begin
    last_unknown = cycle;
  end
  for (int index = 0; index < OUTPUTS; index++) begin
    if (checking && unknown[index]) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_cycles[index]++;
    end
  end
end

// RESET SEQUENCE
// Both resets from time 0 for exactly their minimum length, driven just after
// a clock edge. The check runs from the first cycle after the core reset
// until IDLE_CYCLES after the ring reset has reached the core.
initial begin
  fork
    begin
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #DRIVE_DELAY release_core_reset();
      checking = 1'b1;
    end
    begin
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      #DRIVE_DELAY release_ring_reset();
    end
  join
  repeat (IDLE_CYCLES) @(posedge core_clk);
  @(negedge core_clk);
  #DRIVE_DELAY;

  $display("checked cycles %0d to %0d of core_clk, all control outputs known from cycle %0d",
           CORE_RESET_CYCLES, cycle, last_unknown + 1);
  for (int index = 0; index < OUTPUTS; index++) begin
    if (unknown_cycles[index]) begin
      failed++;
      $display("%-16s unknown in %0d cycles, first in cycle %0d  FAIL", output_name(index),
               unknown_cycles[index], first_unknown[index]);
    end else begin
      $display("%-16s known  PASS", output_name(index));
    end
  end
  if (failed) begin
    $display("RESET X FAIL");
    $fatal(1, "%0d of %0d control outputs unknown after reset", failed, OUTPUTS);
  end
  $display("RESET X PASS");
  $finish;
end
