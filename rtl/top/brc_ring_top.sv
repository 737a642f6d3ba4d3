// Ring segment of the top, cells R[135:128] with the AXI error count.
module brc_ring_top
  import brc_pkg::*;
(
  // CORE SIDE
  input  logic core_clk,
  input  logic ring_core_reset_n,
  input  logic error_beat,            // R beat with a response other than OKAY

  // RING SIDE
  input  logic ring_clk,
  input  logic ring_reset_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ring_si,
  input  logic ring_capture,
  input  logic ring_shift,
  output logic ring_so
);

  logic [TOP_RING_CELLS-1:0] errors_gray;
  logic [TOP_RING_CELLS-1:0] errors_synced;
  logic [TOP_RING_CELLS-1:0] errors_count;
  logic                      reset_delayed_n;
  logic                      segment_reset_n;
  logic                      cell_clk;
  logic [TOP_RING_CELLS-1:0] cells;

  // ERROR COUNTER
  brc_gray_counter #(
    .WIDTH (TOP_RING_CELLS)
  ) u_axi_errors (
    .clk       (core_clk),
    .rst_n     (ring_core_reset_n),
    .increment (error_beat),
    .gray      (errors_gray)
  );

  // TO RING CLOCK
  for (genvar i = 0; i < TOP_RING_CELLS; i++) begin : gen_sync
    brc_sync u_sync (
      .clk (ring_clk),
      .in  (errors_gray[i]),
      .out (errors_synced[i])
    );
  end

  always_comb begin
    for (int i = 0; i < TOP_RING_CELLS; i++) begin
      errors_count[i] = ^(errors_synced >> i);
    end
  end

  // SEGMENT RESET
  // The ring reset is registered once more, as each bank does, so that every
  // cell of the ring leaves reset in the same ring_clk cycle.
  always_ff @(posedge ring_clk) begin
    reset_delayed_n <= ring_reset_n;
  end

  assign segment_reset_n = test_mode ? ring_reset_n : reset_delayed_n;

  // SHIFT STAGES
  brc_clock_gate u_cell_gate (
    .clk         (ring_clk),
    .enable      (ring_capture | ring_shift | ~segment_reset_n),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (!segment_reset_n) begin
      cells <= '0;
    end else if (ring_capture) begin
      cells <= errors_count;
    end else begin
      cells <= {ring_si, cells[TOP_RING_CELLS-1:1]};
    end
  end

  assign ring_so = cells[0];

endmodule
