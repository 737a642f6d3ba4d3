diff -ruN a/rtl/bank/brc_lookup.sv b/rtl/bank/brc_lookup.sv
--- a/rtl/bank/brc_lookup.sv
+++ b/rtl/bank/brc_lookup.sv
@@ -123,6 +123,7 @@
   logic                                hold_active;
   logic [ROW_BITS-1:0]                 hold_row;
   logic [REFUSAL_BITS-1:0]             hold_refusals;
+  logic [BANK_TILE_BITS-1:0]           hold_tile;                // of the last refusal counted
 
   // FLOP-ONLY TERMS OF THE TAG STAGE
   // Everything in this group depends on registers alone, so it settles while
@@ -141,6 +142,9 @@
   logic                                slot_available;
   logic [SLOT_BITS-1:0]                free_entry;
   logic                                is_hold_row;
+  logic                                hold_tile_equal;
+  logic                                hold_set_equal;
+  logic                                spare_slot;
   logic                                held;
 
   assign request_tag = request_tile[BANK_TILE_BITS-1:SET_BITS];
@@ -185,8 +189,29 @@
   end
 
   assign slot_available = ~&entry_valid;
+
+  always_comb begin
+    logic free_seen;
+    free_seen = 1'b0;
+    spare_slot = 1'b0;
+    for (int e = 0; e < FETCH_SLOTS; e++) begin
+      if (!entry_valid[e]) begin
+        spare_slot = spare_slot | free_seen;
+        free_seen = 1'b1;
+      end
+    end
+  end
+
+  // An active hold keeps a way of its tile's set and the last free fetch
+  // slot for that tile, so every other allocation, the holder's own of other
+  // tiles too, is held only from that set and from the last slot. The new
+  // allocate passes an ECO point, so the change to the routed design moves
+  // the frozen allocate's loads onto it instead of rebuilding everything that
+  // allocate reaches.
   assign is_hold_row = hold_recorded & (request_row == hold_row);
-  assign held = hold_active & (request_row != hold_row);
+  assign hold_tile_equal = request_tile == hold_tile;
+  assign hold_set_equal = request_tile[SET_BITS-1:0] == hold_tile[SET_BITS-1:0];
+  assign held = hold_active & ~(is_hold_row & hold_tile_equal) & (hold_set_equal | ~spare_slot);
 
   // TAG WORDS AFTER FORWARDING
   // A forwarded word was written by one of the two decisions ahead, so its
@@ -239,7 +264,9 @@
   logic                                issued;
   logic                                set_full;
   logic                                merge;
-  logic                                allocate;
+  logic                                allocate;                 // takes the frozen allocate's loads
+  logic                                allocate_rule;
+  logic                                refused_issued;
   logic                                refused_full;
   logic                                refused_allocation;
   logic                                accepted;
@@ -250,9 +277,16 @@
   assign issued = (way_hit[0] & way_issued[0]) | (way_hit[1] & way_issued[1]);
   assign set_full = way_live[0] & way_live[1];
   assign merge = hit & ~waiting & ~issued;
-  assign allocate = ~hit & ~held & ~set_full & slot_available;
-  assign refused_full = ~hit & ~held & (set_full | ~slot_available);
-  assign refused_allocation = ~hit & (held | set_full | ~slot_available);
+  assign allocate_rule = ~hit & ~held & ~set_full & slot_available;
+
+  brc_eco_point u_allocate_point (
+    .in  (allocate_rule),
+    .out (allocate)
+  );
+
+  assign refused_issued = issued & ~waiting;
+  assign refused_full = (~hit & ~held & (set_full | ~slot_available)) | refused_issued;
+  assign refused_allocation = (~hit & (held | set_full | ~slot_available)) | refused_issued;
   assign accepted = merge | allocate;
 
   // ALLOCATION
@@ -375,11 +409,15 @@
   end
 
   // FAIRNESS HOLD
-  // Every row refused an allocation waits in waiting_rows until it is
-  // accepted. The first such row takes the hold after HOLD_REFUSALS refusals,
-  // counting the one that records it. When the holder is accepted, the hold
-  // passes at once to the next waiting row in row order, so a waiting row
-  // gets the hold within ROWS - 1 other holds.
+  // Every row refused an allocation, or retried because the read of its tile
+  // was issued, waits in waiting_rows until it is accepted. The first such row
+  // takes the hold after HOLD_REFUSALS refusals, counting the one that records
+  // it. When the holder is accepted, for the hold's tile once the hold is
+  // active, the hold passes to the next waiting row in row order, so a
+  // waiting row gets the hold within ROWS - 1 other holds.
+  // A passed hold becomes active only at its new row's next refusal, so that
+  // every activation is the decision on the holder's own request and the
+  // crossbar can take that request's tile as the hold's tile.
   logic [ROWS-1:0]                     waiting_rows;
   logic [ROWS-1:0]                     waiting_after;
   logic                                next_found;
@@ -409,7 +447,10 @@
     end
   end
 
+  logic                                hold_passes;
+
   assign refusals_next = hold_recorded ? hold_refusals + 1'b1 : REFUSAL_BITS'(1);
+  assign hold_passes = is_hold_row & accepted & (~hold_active | hold_tile_equal);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -418,11 +459,11 @@
       hold_row <= '0;
       hold_refusals <= '0;
     end else if (request_valid) begin
-      if (is_hold_row && accepted) begin
+      if (hold_passes) begin
         hold_recorded <= next_found;
-        hold_active <= next_found;
+        hold_active <= 1'b0;
         hold_row <= next_row;
-        hold_refusals <= '0;
+        hold_refusals <= next_found ? REFUSAL_BITS'(HOLD_REFUSALS - 1) : '0;
       end else if (refused_full && (!hold_recorded || (is_hold_row && !hold_active))) begin
         hold_recorded <= 1'b1;
         hold_active <= refusals_next == REFUSAL_BITS'(HOLD_REFUSALS);
@@ -432,6 +473,19 @@
     end
   end
 
+  // The tile is read only while the hold is active, so it needs no reset.
+  // It takes the tile of every decision that could activate the hold: any
+  // row's with no hold recorded, and the holding row's while the hold is
+  // recorded but not active. The hold becomes active only at such a
+  // decision, so that decision's tile is the tile of the refusal that
+  // activated it, and no decision loads the tile while the hold is active.
+  // The load enable depends on registers alone and not on the decision.
+  always_ff @(posedge clk) begin
+    if (request_valid && !hold_active && (!hold_recorded || is_hold_row)) begin
+      hold_tile <= request_tile;
+    end
+  end
+
   assign ack_hold_valid = hold_active;
   assign ack_hold_row = hold_row;
 
diff -ruN a/rtl/common/brc_eco_point.sv b/rtl/common/brc_eco_point.sv
--- a/rtl/common/brc_eco_point.sv
+++ b/rtl/common/brc_eco_point.sv
@@ -0,0 +1,12 @@
+// Fixed point of a post-layout change: a kit buffer that synthesis cannot optimize across.
+module brc_eco_point (
+  input  logic in,
+  output logic out
+);
+
+  BUFx2_ASAP7_75t_R u_buffer (
+    .A (in),
+    .Y (out)
+  );
+
+endmodule
diff -ruN a/rtl/top/brc_request_crossbar.sv b/rtl/top/brc_request_crossbar.sv
--- a/rtl/top/brc_request_crossbar.sv
+++ b/rtl/top/brc_request_crossbar.sv
@@ -10,6 +10,8 @@
   input  logic [ROWS-1:0]                       row_valid,
   input  logic [ROWS-1:0][TILE_BITS-1:0]        row_tile,
   input  logic [ROWS-1:0][SLICE_BITS-1:0]       row_slice,
+  input  logic [ROWS-1:0]                       row_valid_next,   // what row_valid and row_tile take at the next edge
+  input  logic [ROWS-1:0][TILE_BITS-1:0]        row_tile_next,
   output logic [ROWS-1:0]                       row_ack_valid,
   output logic [ROWS-1:0]                       row_ack_retry,
 
@@ -61,6 +63,62 @@
     hold_row <= ack_hold_row;
   end
 
+  // HOLD TILE
+  // A bank's hold becomes active only at its decision on a refused request of
+  // the holding row. That decision comes out of the bank two cycles after the
+  // request left the output register, so the tile sent two cycles earlier is
+  // the tile that the holder was refused, and only that tile wins on the hold.
+  logic [BANKS-1:0][BANK_TILE_BITS-1:0] sent_tile;
+  logic [BANKS-1:0][BANK_TILE_BITS-1:0] decided_tile;
+  logic [BANKS-1:0][BANK_TILE_BITS-1:0] hold_tile;
+
+  always_ff @(posedge clk) begin
+    sent_tile <= req_tile;
+    decided_tile <= sent_tile;
+  end
+
+  for (genvar b = 0; b < BANKS; b++) begin : gen_hold_tile
+    logic hold_tile_clk;
+
+    brc_clock_gate u_hold_tile_gate (
+      .clk         (clk),
+      .enable      (ack_hold_valid[b] & ~hold_valid[b]),
+      .test_enable (scan_en),
+      .gated_clk   (hold_tile_clk)
+    );
+
+    always_ff @(posedge hold_tile_clk) begin
+      hold_tile[b] <= decided_tile[b];
+    end
+  end
+
+  // HOLDER PRESENTING THE HOLD'S TILE
+  // hold_present[b] says that the row holding bank b presents the hold's tile
+  // to bank b in this cycle. It is registered from the values that the rows'
+  // requests, the hold's row and the hold's tile take at this cycle's edge,
+  // so that the arbiter reads a register and not a compare of 30 bits behind
+  // a 16-way select. Each row's next tile is compared with each bank's next
+  // hold tile, beside the row's request, and only the 16 results per bank
+  // are selected by the hold's row. It needs no reset, since it is read only
+  // with hold_valid.
+  logic [BANKS-1:0] hold_present;
+
+  for (genvar b = 0; b < BANKS; b++) begin : gen_hold_present
+    logic [BANK_TILE_BITS-1:0] hold_tile_next;
+    logic [ROWS-1:0]           presents_next;     // row presents the next hold tile to bank b
+
+    assign hold_tile_next = (ack_hold_valid[b] & ~hold_valid[b]) ? decided_tile[b] : hold_tile[b];
+
+    for (genvar r = 0; r < ROWS; r++) begin : gen_row_match
+      assign presents_next[r] = row_valid_next[r] & (row_tile_next[r][1:0] == 2'(b)) &
+                                (row_tile_next[r][TILE_BITS-1:2] == hold_tile_next);
+    end
+
+    always_ff @(posedge clk) begin
+      hold_present[b] <= presents_next[ack_hold_row[b]];
+    end
+  end
+
   // BANK BITS
   for (genvar r = 0; r < ROWS; r++) begin : gen_row
     assign row_bank[r] = row_tile[r][1:0];
@@ -76,6 +134,10 @@
     logic [ROWS-1:0]           round_robin;
     logic [ROWS-1:0]           hold_onehot;
     logic                      hold_hit;
+    logic                      hold_contest;
+    logic                      hold_yield;
+    logic                      hold_rule;
+    logic                      hold_in_force;             // takes the place of hold_valid in the arbiter
     logic [ROWS-1:0]           lost;
     logic                      turn_valid;
     logic [ROW_BITS-1:0]       turn_row;
@@ -103,11 +165,36 @@
     assign upper_request = request & from_pointer;
     assign round_robin = (upper_request != '0) ? first_one(upper_request) : first_one(request);
 
-    // fairness hold wins over the turn, and the turn over the pointer
+    // HOLD AGAINST TURN
+    // The holder's request for the hold's tile wins over the pointer. Against
+    // another row with the turn the two alternate, so neither keeps the other
+    // from the bank for more than one presentation.
+    // The arbiter below is that of the frozen design with hold_in_force in
+    // place of hold_valid. hold_in_force passes an ECO point, so the change
+    // to the routed design moves the arbiter's loads of hold_valid onto it.
+    // The arbiter reads hold_in_force only together with the holder's
+    // request, so hold_in_force leaves out the rows' inequality: where the
+    // turn is the holder's own row, the turn's winner is the holder too.
     assign hold_onehot = ROWS'(1) << hold_row[b];
-    assign hold_hit = hold_valid[b] & ((request & hold_onehot) != '0);
     assign turn_onehot = ROWS'(1) << turn_row;
     assign turn_hit = turn_valid & ((request & turn_onehot) != '0);
+    assign hold_contest = hold_valid[b] & hold_present[b] & turn_hit & (turn_row != hold_row[b]);
+    assign hold_rule = hold_valid[b] & hold_present[b] & ~(hold_yield & turn_hit);
+
+    brc_eco_point u_hold_point (
+      .in  (hold_rule),
+      .out (hold_in_force)
+    );
+
+    assign hold_hit = hold_in_force & ((request & hold_onehot) != '0);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        hold_yield <= 1'b0;
+      end else if (hold_contest) begin
+        hold_yield <= ~hold_yield;
+      end
+    end
 
     always_comb begin
       if (hold_hit) begin
diff -ruN a/rtl/top/brc_top.sv b/rtl/top/brc_top.sv
--- a/rtl/top/brc_top.sv
+++ b/rtl/top/brc_top.sv
@@ -90,6 +90,17 @@
   logic [GROUPS-1:0][TILE_BITS-1:0]  branch_tile;
   logic [GROUPS-1:0][4*SLICE_BITS-1:0] branch_slices;
 
+  // NEXT REQUESTS
+  // What each leaf station's request register takes at the coming edge, for
+  // the crossbar, which registers its hold's match one cycle ahead.
+  logic [ROWS-1:0]                   row_valid_next;
+  logic [ROWS-1:0][TILE_BITS-1:0]    row_tile_next;
+
+  for (genvar r = 0; r < ROWS; r++) begin : gen_next
+    assign row_valid_next[r] = core_reset_n & leaf_req_valid[r];
+    assign row_tile_next[r] = leaf_req_valid[r] ? leaf_req_tile[TILE_BITS*r +: TILE_BITS] : row_tile[r];
+  end
+
   for (genvar r = 0; r < ROWS; r++) begin : gen_leaf
     brc_leaf_station u_leaf_station (
       .clk            (core_clk),
@@ -179,6 +190,8 @@
     .row_valid      (row_valid),
     .row_tile       (row_tile),
     .row_slice      (row_slice),
+    .row_valid_next (row_valid_next),
+    .row_tile_next  (row_tile_next),
     .row_ack_valid  (row_ack_valid),
     .row_ack_retry  (row_ack_retry),
     .req_valid      (req_valid),
