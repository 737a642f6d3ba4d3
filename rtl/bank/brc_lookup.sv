// Pending-table lookup: tag stage, forwarding, merge or allocate, and the fairness hold.
module brc_lookup
  import brc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // REQUEST (CYCLE 2)
  input  logic                                         req_valid,
  input  logic [ROW_BITS-1:0]                          req_row,
  input  logic [BANK_TILE_BITS-1:0]                    req_tile,
  input  logic [SLICE_BITS-1:0]                        req_slice,

  // TAG SRAM READ
  output logic                                         tag_read_enable,
  output logic [SET_BITS-1:0]                          tag_read_set,
  input  logic [63:0]                                  tag_read_data0,
  input  logic [63:0]                                  tag_read_data1,

  // TAG AND MASK SRAM WRITES (CYCLE 4)
  output logic [1:0]                                   write_enable,      // one per way
  output logic [SET_BITS-1:0]                          write_set,
  output logic [63:0]                                  tag_write_data,
  output logic [63:0]                                  tag_write_mask,
  output logic [63:0]                                  mask_write_data,
  output logic [63:0]                                  mask_write_mask,

  // ANSWER (CYCLE 4)
  output logic                                         ack_valid,
  output logic                                         ack_retry,
  output logic [ROW_BITS-1:0]                          ack_row,
  output logic                                         ack_hold_valid,
  output logic [ROW_BITS-1:0]                          ack_hold_row,

  // FETCH TABLE STATE
  input  logic [FETCH_SLOTS-1:0]                       entry_valid,
  input  logic [FETCH_SLOTS-1:0]                       entry_issued,
  input  logic [FETCH_SLOTS-1:0]                       entry_way,
  input  logic [FETCH_SLOTS-1:0][SET_BITS-1:0]         entry_set,

  // ALLOCATION (END OF CYCLE 3)
  output logic                                         alloc_valid,
  output logic [SLOT_BITS-1:0]                         alloc_entry,
  output logic [BANK_TILE_BITS-1:0]                    alloc_tile,
  output logic                                         alloc_way
);

  // WORD LAYOUTS
  // Tag word: tag at [22:0], leaf mask at [39:24], entry from bit 40.
  // Mask word: leaf mask at [15:0], slice selects at [47:16], entry from bit 48.
  localparam int TAG_LEAF_LSB = 24;
  localparam int TAG_ENTRY_LSB = 40;
  localparam int MASK_SLICE_LSB = 16;
  localparam int MASK_ENTRY_LSB = 48;
  localparam int ENTRY_CODES = 2 ** SLOT_BITS;
  localparam int REFUSAL_BITS = $clog2(HOLD_REFUSALS + 1);

  // DECISION REGISTERS
  // The decision register drives the SRAM writes in cycle 4. The committed
  // register holds the write captured one edge earlier, which a read at that
  // same edge still misses.
  logic                                decision_valid;
  logic                                decision_retry;
  logic [ROW_BITS-1:0]                 decision_row;
  logic                                decision_write;
  logic                                decision_alloc;
  logic                                decision_allocated;       // tag-stage copy, away from the write masks
  logic                                decision_way;
  logic [BANK_TILE_BITS-1:0]           decision_tile;
  logic [SLOT_BITS-1:0]                decision_entry;
  logic [ROWS-1:0]                     decision_leaves;
  logic [SLICE_BITS-1:0]               decision_slice;
  logic                                committed_write;
  logic                                committed_way;
  logic [TAG_BITS-1:0]                 committed_tag;
  logic [SLOT_BITS-1:0]                committed_entry;
  logic [ROWS-1:0]                     committed_leaves;

  // REQUEST REGISTER
  // The set compares for the tag stage are made here, against the fetch
  // table and the two requests ahead, to keep them off the SRAM read path.
  logic                                request_valid;
  logic                                request_clk;
  logic [ROW_BITS-1:0]                 request_row;
  logic [BANK_TILE_BITS-1:0]           request_tile;
  logic [SLICE_BITS-1:0]               request_slice;
  logic [FETCH_SLOTS-1:0]              request_entry_set_equal;
  logic                                request_near_set_equal;   // with the request now deciding
  logic                                request_far_set_equal;    // with the decision register

  assign tag_read_enable = req_valid;
  assign tag_read_set = req_tile[SET_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  brc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_row <= req_row;
    request_tile <= req_tile;
    request_slice <= req_slice;
    request_near_set_equal <= request_tile[SET_BITS-1:0] == req_tile[SET_BITS-1:0];
    request_far_set_equal <= decision_tile[SET_BITS-1:0] == req_tile[SET_BITS-1:0];
    for (int e = 0; e < FETCH_SLOTS; e++) begin
      request_entry_set_equal[e] <= entry_set[e] == req_tile[SET_BITS-1:0];
    end
  end

  // HOLD RECORD
  logic                                hold_recorded;
  logic                                hold_active;
  logic [ROW_BITS-1:0]                 hold_row;
  logic [REFUSAL_BITS-1:0]             hold_refusals;
  logic [BANK_TILE_BITS-1:0]           hold_tile;                // of the last refusal counted

  // FLOP-ONLY TERMS OF THE TAG STAGE
  // Everything in this group depends on registers alone, so it settles while
  // the tag SRAMs are still driving their read data.
  logic [TAG_BITS-1:0]                 request_tag;
  logic [ROWS-1:0]                     request_leaf;
  logic                                decision_match;
  logic                                committed_match;
  logic [1:0]                          forward_decision;
  logic [1:0]                          forward_committed;
  logic                                decision_tag_equal;
  logic                                committed_tag_equal;
  logic [ENTRY_CODES-1:0]              points_way0;
  logic [ENTRY_CODES-1:0]              points_way1;
  logic [ENTRY_CODES-1:0]              issued_code;
  logic                                slot_available;
  logic [SLOT_BITS-1:0]                free_entry;
  logic                                is_hold_row;
  logic                                hold_tile_equal;
  logic                                hold_set_equal;
  logic                                spare_slot;
  logic                                held;

  assign request_tag = request_tile[BANK_TILE_BITS-1:SET_BITS];
  assign request_leaf = ROWS'(1) << request_row;

  assign decision_match = decision_write & request_near_set_equal;
  assign committed_match = committed_write & request_far_set_equal;
  assign forward_decision[0] = decision_match & ~decision_way;
  assign forward_decision[1] = decision_match & decision_way;
  assign forward_committed[0] = committed_match & ~committed_way;
  assign forward_committed[1] = committed_match & committed_way;
  assign decision_tag_equal = decision_tile[BANK_TILE_BITS-1:SET_BITS] == request_tag;
  assign committed_tag_equal = committed_tag == request_tag;

  // The entry allocated by the decision ahead changed its set after the
  // compare was registered.
  logic [FETCH_SLOTS-1:0]              entry_set_equal;

  always_comb begin
    points_way0 = '0;
    points_way1 = '0;
    for (int e = 0; e < FETCH_SLOTS; e++) begin
      if (decision_allocated && decision_entry == SLOT_BITS'(e)) begin
        entry_set_equal[e] = request_near_set_equal;
      end else begin
        entry_set_equal[e] = request_entry_set_equal[e];
      end
      points_way0[e] = entry_valid[e] & entry_set_equal[e] & ~entry_way[e];
      points_way1[e] = entry_valid[e] & entry_set_equal[e] & entry_way[e];
    end
  end

  assign issued_code = ENTRY_CODES'(entry_issued);

  always_comb begin
    free_entry = '0;
    for (int e = FETCH_SLOTS - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_entry = SLOT_BITS'(e);
      end
    end
  end

  assign slot_available = ~&entry_valid;

  always_comb begin
    logic free_seen;
    free_seen = 1'b0;
    spare_slot = 1'b0;
    for (int e = 0; e < FETCH_SLOTS; e++) begin
      if (!entry_valid[e]) begin
        spare_slot = spare_slot | free_seen;
        free_seen = 1'b1;
      end
    end
  end

  // An active hold keeps a way of its tile's set and the last free fetch
  // slot for that tile, so every other allocation, the holder's own of other
  // tiles too, is held only from that set and from the last slot.
  assign is_hold_row = hold_recorded & (request_row == hold_row);
  assign hold_tile_equal = request_tile == hold_tile;
  assign hold_set_equal = request_tile[SET_BITS-1:0] == hold_tile[SET_BITS-1:0];
  assign held = hold_active & ~(is_hold_row & hold_tile_equal) & (hold_set_equal | ~spare_slot);

  // TAG WORDS AFTER FORWARDING
  // A forwarded word was written by one of the two decisions ahead, so its
  // entry is live: allocation and merge both need an unfinished entry, and
  // no entry finishes within two cycles of either.
  logic [1:0][TAG_BITS-1:0]            stored_tag;
  logic [1:0][ROWS-1:0]                stored_leaves;
  logic [1:0][SLOT_BITS-1:0]           stored_entry;
  logic [1:0]                          way_live;
  logic [1:0]                          way_tag_equal;
  logic [1:0]                          way_hit;
  logic [1:0][SLOT_BITS-1:0]           way_entry;
  logic [1:0][ROWS-1:0]                way_leaves;
  logic [1:0]                          way_issued;

  assign stored_tag[0] = tag_read_data0[TAG_BITS-1:0];
  assign stored_tag[1] = tag_read_data1[TAG_BITS-1:0];
  assign stored_leaves[0] = tag_read_data0[TAG_LEAF_LSB +: ROWS];
  assign stored_leaves[1] = tag_read_data1[TAG_LEAF_LSB +: ROWS];
  assign stored_entry[0] = tag_read_data0[TAG_ENTRY_LSB +: SLOT_BITS];
  assign stored_entry[1] = tag_read_data1[TAG_ENTRY_LSB +: SLOT_BITS];

  assign way_live[0] = forward_decision[0] | forward_committed[0] | points_way0[stored_entry[0]];
  assign way_live[1] = forward_decision[1] | forward_committed[1] | points_way1[stored_entry[1]];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (forward_decision[w]) begin
        way_tag_equal[w] = decision_tag_equal;
        way_entry[w] = decision_entry;
        way_leaves[w] = decision_leaves;
      end else if (forward_committed[w]) begin
        way_tag_equal[w] = committed_tag_equal;
        way_entry[w] = committed_entry;
        way_leaves[w] = committed_leaves;
      end else begin
        way_tag_equal[w] = stored_tag[w] == request_tag;
        way_entry[w] = stored_entry[w];
        way_leaves[w] = stored_leaves[w];
      end
      way_hit[w] = way_live[w] & way_tag_equal[w];
      way_issued[w] = issued_code[way_entry[w]];
    end
  end

  // DECISION
  logic                                hit;
  logic                                hit_way;
  logic                                waiting;
  logic                                issued;
  logic                                set_full;
  logic                                merge;
  logic                                allocate;
  logic                                refused_issued;
  logic                                refused_full;
  logic                                refused_allocation;
  logic                                accepted;

  assign hit = way_hit[0] | way_hit[1];
  assign hit_way = way_hit[1];
  assign waiting = (way_hit[0] & way_leaves[0][request_row]) | (way_hit[1] & way_leaves[1][request_row]);
  assign issued = (way_hit[0] & way_issued[0]) | (way_hit[1] & way_issued[1]);
  assign set_full = way_live[0] & way_live[1];
  assign merge = hit & ~waiting & ~issued;
  assign allocate = ~hit & ~held & ~set_full & slot_available;

  assign refused_issued = issued & ~waiting;
  assign refused_full = (~hit & ~held & (set_full | ~slot_available)) | refused_issued;
  assign refused_allocation = (~hit & (held | set_full | ~slot_available)) | refused_issued;
  assign accepted = merge | allocate;

  // ALLOCATION
  assign alloc_valid = request_valid & allocate;
  assign alloc_entry = free_entry;
  assign alloc_tile = request_tile;
  assign alloc_way = way_live[0];

  // DECISION REGISTER
  logic decision_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_write <= 1'b0;
      decision_allocated <= 1'b0;
      committed_write <= 1'b0;
    end else begin
      decision_valid <= request_valid;
      decision_write <= request_valid & accepted;
      decision_allocated <= alloc_valid;
      committed_write <= decision_write;
    end
  end

  brc_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (request_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (!rst_n) begin
      decision_retry <= 1'b0;
      decision_row <= '0;
    end else begin
      decision_retry <= ~accepted;
      decision_row <= request_row;
    end
  end

  always_ff @(posedge decision_clk) begin
    decision_alloc <= allocate;
    decision_way <= allocate ? alloc_way : hit_way;
    decision_tile <= request_tile;
    decision_entry <= allocate ? free_entry : way_entry[hit_way];
    decision_leaves <= (allocate ? '0 : way_leaves[hit_way]) | request_leaf;
    decision_slice <= request_slice;
  end

  // COMMITTED REGISTER
  logic committed_clk;

  brc_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (decision_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed_way <= decision_way;
    committed_tag <= decision_tile[BANK_TILE_BITS-1:SET_BITS];
    committed_entry <= decision_entry;
    committed_leaves <= decision_leaves;
  end

  // ANSWER
  assign ack_valid = decision_valid;
  assign ack_retry = decision_retry;
  assign ack_row = decision_row;

  // SRAM WRITES
  // An allocation writes the whole word. A merge writes only the row's leaf
  // bit, and in the mask SRAM also the row's slice select.
  logic [ROWS-1:0]                     decision_leaf;
  logic [2*ROWS-1:0]                   decision_slices;
  logic [2*ROWS-1:0]                   decision_slice_mask;

  assign decision_leaf = ROWS'(1) << decision_row;
  assign decision_slices = (2 * ROWS)'(decision_slice) << (2 * decision_row);
  assign decision_slice_mask = (2 * ROWS)'(2'b11) << (2 * decision_row);

  assign write_enable[0] = decision_write & ~decision_way;
  assign write_enable[1] = decision_write & decision_way;
  assign write_set = decision_tile[SET_BITS-1:0];

  always_comb begin
    tag_write_data = '0;
    tag_write_data[TAG_BITS-1:0] = decision_tile[BANK_TILE_BITS-1:SET_BITS];
    tag_write_data[TAG_LEAF_LSB +: ROWS] = decision_leaves;
    tag_write_data[TAG_ENTRY_LSB +: SLOT_BITS] = decision_entry;
  end

  always_comb begin
    if (decision_alloc) begin
      tag_write_mask = '1;
    end else begin
      tag_write_mask = '0;
      tag_write_mask[TAG_LEAF_LSB +: ROWS] = decision_leaf;
    end
  end

  always_comb begin
    mask_write_data = '0;
    mask_write_data[ROWS-1:0] = decision_leaf;
    mask_write_data[MASK_SLICE_LSB +: 2 * ROWS] = decision_slices;
    mask_write_data[MASK_ENTRY_LSB +: SLOT_BITS] = decision_entry;
  end

  always_comb begin
    if (decision_alloc) begin
      mask_write_mask = '1;
    end else begin
      mask_write_mask = '0;
      mask_write_mask[ROWS-1:0] = decision_leaf;
      mask_write_mask[MASK_SLICE_LSB +: 2 * ROWS] = decision_slice_mask;
    end
  end

  // FAIRNESS HOLD
  // Every row refused an allocation, or retried because the read of its tile
  // was issued, waits in waiting_rows until it is accepted. The first such row
  // takes the hold after HOLD_REFUSALS refusals, counting the one that records
  // it. When the holder is accepted, for the hold's tile once the hold is
  // active, the hold passes to the next waiting row in row order, so a
  // waiting row gets the hold within ROWS - 1 other holds.
  // A passed hold becomes active only at its new row's next refusal, so that
  // every activation is the decision on the holder's own request and the
  // crossbar can take that request's tile as the hold's tile.
  logic [ROWS-1:0]                     waiting_rows;
  logic [ROWS-1:0]                     waiting_after;
  logic                                next_found;
  logic [ROW_BITS-1:0]                 next_row;
  logic [REFUSAL_BITS-1:0]             refusals_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_rows <= '0;
    end else if (request_valid && accepted) begin
      waiting_rows[request_row] <= 1'b0;
    end else if (request_valid && refused_allocation) begin
      waiting_rows[request_row] <= 1'b1;
    end
  end

  always_comb begin
    waiting_after = waiting_rows;
    waiting_after[hold_row] = 1'b0;
    next_found = 1'b0;
    next_row = '0;
    for (int step = ROWS - 1; step >= 1; step--) begin
      if (waiting_after[ROW_BITS'(hold_row + ROW_BITS'(step))]) begin
        next_found = 1'b1;
        next_row = ROW_BITS'(hold_row + ROW_BITS'(step));
      end
    end
  end

  logic                                hold_passes;

  assign refusals_next = hold_recorded ? hold_refusals + 1'b1 : REFUSAL_BITS'(1);
  assign hold_passes = is_hold_row & accepted & (~hold_active | hold_tile_equal);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_recorded <= 1'b0;
      hold_active <= 1'b0;
      hold_row <= '0;
      hold_refusals <= '0;
    end else if (request_valid) begin
      if (hold_passes) begin
        hold_recorded <= next_found;
        hold_active <= 1'b0;
        hold_row <= next_row;
        hold_refusals <= next_found ? REFUSAL_BITS'(HOLD_REFUSALS - 1) : '0;
      end else if (refused_full && (!hold_recorded || (is_hold_row && !hold_active))) begin
        hold_recorded <= 1'b1;
        hold_active <= refusals_next == REFUSAL_BITS'(HOLD_REFUSALS);
        hold_row <= request_row;
        hold_refusals <= refusals_next;
      end
    end
  end

  // The tile is read only while the hold is active, so it needs no reset.
  // It takes the tile of every decision that could activate the hold: any
  // row's with no hold recorded, and the holding row's while the hold is
  // recorded but not active. The hold becomes active only at such a
  // decision, so that decision's tile is the tile of the refusal that
  // activated it, and no decision loads the tile while the hold is active.
  // The load enable depends on registers alone and not on the decision.
  always_ff @(posedge clk) begin
    if (request_valid && !hold_active && (!hold_recorded || is_hold_row)) begin
      hold_tile <= request_tile;
    end
  end

  assign ack_hold_valid = hold_active;
  assign ack_hold_row = hold_row;

endmodule
