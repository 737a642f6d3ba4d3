// Reset synchronizers of the top, bypassed in test mode.
module brc_reset_sync (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic test_mode,
  input  logic core_rst_n,          // pin, asynchronous
  input  logic ring_rst_n,          // pin, asynchronous
  output logic core_reset_n,        // core_clk
  output logic ring_reset_n,        // ring_clk
  output logic ring_core_reset_n    // ring reset in core_clk
);

  logic core_synced;
  logic ring_synced;
  logic ring_core_synced;

  // SYNCHRONIZERS
  brc_sync u_core_sync (
    .clk (core_clk),
    .in  (core_rst_n),
    .out (core_synced)
  );

  brc_sync u_ring_sync (
    .clk (ring_clk),
    .in  (ring_rst_n),
    .out (ring_synced)
  );

  // The ring reset enters core_clk from its ring_clk synchronizer, not from
  // the pin, so the pin is timed to ring_clk alone.
  brc_sync u_ring_core_sync (
    .clk (core_clk),
    .in  (ring_synced),
    .out (ring_core_synced)
  );

  // TEST MODE BYPASS
  // In test mode each clock domain takes the reset pin of its own clock. The
  // core copies of the ring settings, their handshake and the ring counters
  // take core_rst_n, and the ring reset as well, through its synchronizer as
  // in functional operation, so that either reset returns them to their
  // defaults whatever updates came before.
  assign core_reset_n = test_mode ? core_rst_n : core_synced;
  assign ring_reset_n = test_mode ? ring_rst_n : ring_synced;
  assign ring_core_reset_n = test_mode ? core_rst_n & ring_core_synced : ring_core_synced;

endmodule
