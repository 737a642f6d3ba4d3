// Window of each fetch-table entry: a down-counter and a sticky due bit.
module brc_window_timer
  import brc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [7:0]                window,
  input  logic                      alloc_valid,
  input  logic [SLOT_BITS-1:0]      alloc_entry,
  output logic [FETCH_SLOTS-1:0]    entry_due
);

  // Due is reset to 1 so that the counters of free entries stand still. The
  // fetch queue looks only at due entries that are also valid.
  for (genvar e = 0; e < FETCH_SLOTS; e++) begin : g_entry
    logic       load;
    logic       counter_clk;
    logic [7:0] remaining;

    assign load = alloc_valid && alloc_entry == SLOT_BITS'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_due[e] <= 1'b1;
      end else if (load) begin
        entry_due[e] <= 1'b0;
      end else if (remaining == 8'd1) begin
        entry_due[e] <= 1'b1;
      end
    end

    brc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (load | ~entry_due[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (load) begin
        remaining <= window;
      end else begin
        remaining <= remaining - 8'd1;
      end
    end
  end

endmodule
