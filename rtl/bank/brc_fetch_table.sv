// Fetch-table entries, each following one tile from allocation to the end of its multicast.
module brc_fetch_table
  import brc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // ALLOCATION
  input  logic                                         alloc_valid,
  input  logic [SLOT_BITS-1:0]                         alloc_entry,
  input  logic [BANK_TILE_BITS-1:0]                    alloc_tile,
  input  logic                                         alloc_way,

  // READ SELECTED AND ISSUED
  input  logic                                         select_valid,
  input  logic [SLOT_BITS-1:0]                         select_entry,
  input  logic [2:0]                                   select_slot,
  input  logic                                         issue_valid,
  input  logic [SLOT_BITS-1:0]                         issue_entry,

  // STAGING SLOT FILLED
  input  logic                                         filled_valid,
  input  logic [2:0]                                   filled_slot,

  // MULTICAST FINISHED
  input  logic                                         done_valid,
  input  logic [SLOT_BITS-1:0]                         done_entry,

  // ENTRY STATE
  output logic [FETCH_SLOTS-1:0]                       entry_valid,
  output logic [FETCH_SLOTS-1:0]                       entry_issued,
  output logic [FETCH_SLOTS-1:0]                       entry_way,
  output logic [FETCH_SLOTS-1:0][SET_BITS-1:0]         entry_set,
  output logic [FETCH_SLOTS-1:0][BANK_TILE_BITS-1:0]   entry_tile,

  // STAGED TILE TO MULTICAST ISSUE
  output logic                                         staged_valid,
  output logic [SLOT_BITS-1:0]                         staged_entry,
  output logic [BANK_TILE_BITS-1:0]                    staged_tile,
  output logic [SET_BITS-1:0]                          staged_set,
  output logic                                         staged_way,
  output logic [2:0]                                   staged_slot
);

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_issued <= '0;
    end else begin
      for (int e = 0; e < FETCH_SLOTS; e++) begin
        if (alloc_valid && alloc_entry == SLOT_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_issued[e] <= 1'b0;
        end else begin
          if (done_valid && done_entry == SLOT_BITS'(e)) begin
            entry_valid[e] <= 1'b0;
          end
          if (issue_valid && issue_entry == SLOT_BITS'(e)) begin
            entry_issued[e] <= 1'b1;
          end
        end
      end
    end
  end

  // ENTRY TILE AND WAY
  for (genvar e = 0; e < FETCH_SLOTS; e++) begin : g_entry
    logic                      entry_clk;
    logic [BANK_TILE_BITS-1:0] tile;
    logic                      way;

    brc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((alloc_valid && alloc_entry == SLOT_BITS'(e)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile <= alloc_tile;
      way <= alloc_way;
    end

    assign entry_tile[e] = tile;
    assign entry_way[e] = way;
    assign entry_set[e] = tile[SET_BITS-1:0];
  end

  // STAGING SLOT OWNERS
  logic [STAGING_SLOTS-1:0][SLOT_BITS-1:0] slot_owner;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGING_SLOTS; s++) begin
      if (select_valid && select_slot == 3'(s)) begin
        slot_owner[s] <= select_entry;
      end
    end
  end

  // STAGED REGISTER
  logic [SLOT_BITS-1:0] filled_entry;
  logic                 staged_clk;

  assign filled_entry = slot_owner[filled_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= filled_valid;
    end
  end

  brc_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (filled_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_entry <= filled_entry;
    staged_tile <= entry_tile[filled_entry];
    staged_way <= entry_way[filled_entry];
    staged_slot <= filled_slot;
  end

  assign staged_set = staged_tile[SET_BITS-1:0];

endmodule
