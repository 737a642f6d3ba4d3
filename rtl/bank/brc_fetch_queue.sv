// Fetch issue queue: the oldest due entry goes to the AR arbiter once a staging slot is free.
module brc_fetch_queue
  import brc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // ALLOCATION ORDER
  input  logic                                         alloc_valid,
  input  logic [SLOT_BITS-1:0]                         alloc_entry,

  // ENTRY STATE
  input  logic [FETCH_SLOTS-1:0]                       entry_valid,
  input  logic [FETCH_SLOTS-1:0]                       entry_due,
  input  logic [FETCH_SLOTS-1:0]                       entry_issued,
  input  logic [FETCH_SLOTS-1:0][BANK_TILE_BITS-1:0]   entry_tile,

  // READ REQUEST
  output logic                                         fetch_valid,
  output logic [BANK_TILE_BITS-1:0]                    fetch_tile,
  output logic [2:0]                                   fetch_slot,
  input  logic                                         fetch_ready,

  // TO THE FETCH TABLE
  output logic                                         select_valid,
  output logic [SLOT_BITS-1:0]                         select_entry,
  output logic [2:0]                                   select_slot,
  output logic                                         issue_valid,
  output logic [SLOT_BITS-1:0]                         issue_entry,

  // STAGING SLOT RELEASE
  input  logic                                         done_valid,
  input  logic [2:0]                                   done_slot
);

  // ALLOCATION ORDER
  // One bit per pair of entries i < j, set when entry i was allocated before
  // entry j.
  localparam int PAIRS = FETCH_SLOTS * (FETCH_SLOTS - 1) / 2;

  function automatic int pair(int i, int j);
    return i * FETCH_SLOTS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < FETCH_SLOTS; i++) begin
      for (int j = i + 1; j < FETCH_SLOTS; j++) begin
        if (alloc_valid && alloc_entry == SLOT_BITS'(j)) begin
          older[pair(i, j)] <= 1'b1;
        end else if (alloc_valid && alloc_entry == SLOT_BITS'(i)) begin
          older[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // CANDIDATES
  logic [FETCH_SLOTS-1:0] in_request;
  logic [FETCH_SLOTS-1:0] candidate;
  logic [FETCH_SLOTS-1:0] oldest;
  logic [SLOT_BITS-1:0]   fetch_entry;

  always_comb begin
    for (int e = 0; e < FETCH_SLOTS; e++) begin
      in_request[e] = fetch_valid & (fetch_entry == SLOT_BITS'(e));
      candidate[e] = entry_valid[e] & entry_due[e] & ~entry_issued[e] & ~in_request[e];
    end
  end

  always_comb begin
    for (int i = 0; i < FETCH_SLOTS; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < FETCH_SLOTS; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] & ~(candidate[j] & older[pair(j, i)]);
        end else if (j > i) begin
          oldest[i] = oldest[i] & ~(candidate[j] & ~older[pair(i, j)]);
        end
      end
    end
  end

  always_comb begin
    select_entry = '0;
    for (int e = 0; e < FETCH_SLOTS; e++) begin
      if (oldest[e]) begin
        select_entry = select_entry | SLOT_BITS'(e);
      end
    end
  end

  // STAGING SLOTS
  logic [STAGING_SLOTS-1:0] slot_free;

  always_comb begin
    select_slot = '0;
    for (int s = STAGING_SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        select_slot = 3'(s);
      end
    end
  end

  assign select_valid = (~fetch_valid | fetch_ready) & (|candidate) & (|slot_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
    end else begin
      for (int s = 0; s < STAGING_SLOTS; s++) begin
        if (select_valid && select_slot == 3'(s)) begin
          slot_free[s] <= 1'b0;
        end else if (done_valid && done_slot == 3'(s)) begin
          slot_free[s] <= 1'b1;
        end
      end
    end
  end

  // FETCH REGISTER
  // Loaded by enable, not behind a clock gate: fetch_ready arrives late
  // from the AXI arbiter, and a gate's enable would have to settle a clock
  // gate's setup ahead of its early clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (select_valid) begin
      fetch_valid <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid <= 1'b0;
    end
  end

  logic [BANK_TILE_BITS-1:0] select_tile;

  always_comb begin
    select_tile = '0;
    for (int e = 0; e < FETCH_SLOTS; e++) begin
      select_tile = select_tile | (entry_tile[e] & {BANK_TILE_BITS{oldest[e]}});
    end
  end

  // The entry, tile and slot are loaded whenever the fetch register is
  // empty or handing its read over, whether or not a new read is chosen:
  // they are read only while fetch_valid is high, and fetch_valid is set
  // only by select_valid. fetch_ready then passes one gate before the
  // enable's fan-out. Behind the whole of select_valid (candidates and free
  // slots), the enable ended 12.3 ps short of setup in the bank's sign-off
  // (run bank_route_6).
  logic load_fetch;
  assign load_fetch = ~fetch_valid | fetch_ready;

  always_ff @(posedge clk) begin
    if (load_fetch) begin
      fetch_entry <= select_entry;
      fetch_tile <= select_tile;
      fetch_slot <= select_slot;
    end
  end

  assign issue_valid = fetch_valid & fetch_ready;
  assign issue_entry = fetch_entry;

endmodule
