// Root of the response tree: leaf credits, multicast grant and bank select.
module brc_response_root
  import brc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // LEAF CREDITS
  input  logic [ROWS-1:0]                          credit_pulse,

  // MULTICAST REQUEST AND GRANT
  input  logic [BANKS-1:0]                         mc_req_valid,
  input  logic [BANKS-1:0][ROWS-1:0]               mc_req_mask,
  output logic [BANKS-1:0]                         mc_grant,

  // BANK BEATS
  input  logic [BANKS-1:0]                         mc_beat_valid,
  input  logic [BANKS-1:0]                         mc_beat_last,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]          mc_beat_data,
  input  logic [BANKS-1:0]                         mc_beat_error,
  input  logic [BANKS-1:0][BANK_TILE_BITS-1:0]     mc_beat_tile,
  input  logic [BANKS-1:0][ROWS-1:0]               mc_beat_mask,
  input  logic [BANKS-1:0][ROWS*SLICE_BITS-1:0]    mc_beat_slices,

  // ROOT BEAT
  output logic [ROWS-1:0]                          beat_valid,      // one bit per row of the mask
  output logic                                     beat_last,
  output logic                                     beat_error,
  output logic [BEAT_BITS-1:0]                     beat_data,
  output logic [TILE_BITS-1:0]                     beat_tile,
  output logic [ROWS*SLICE_BITS-1:0]               beat_slices
);

  localparam int SPACING_BITS = $clog2(BEATS);

  logic [ROWS-1:0]         credit;
  logic [ROWS-1:0]         available;
  logic [BANKS-1:0]        covered;
  logic [1:0]              pointer;
  logic                    waiting;                 // the turn bank waits for credits
  logic [1:0]              wait_bank;
  logic [SPACING_BITS-1:0] spacing;
  logic                    decide;
  logic [BANKS-1:0]        turn;
  logic [1:0]              turn_bank;
  logic [ROWS-1:0]         turn_mask;
  logic                    turn_ready;
  logic [BANKS-1:0]        disjoint;
  logic [BANKS-1:0]        disjoint_grant;
  logic [BANKS-1:0]        grant;
  logic [ROWS-1:0]         grant_mask;

  // CREDITS
  // A pulse in the decision cycle counts for that decision, and a pulse for
  // a credit that is still held is lost.
  assign available = credit | credit_pulse;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      covered[b] = mc_req_valid[b] & ((mc_req_mask[b] & ~available) == '0);
    end
  end

  // TURN
  // The turn is the first requesting bank from the pointer. A turn that lacks
  // credits waits and keeps the turn, and other banks may go only with masks
  // disjoint from it. A bank requests until it is granted, so the waiting
  // bank is still requesting.
  assign decide = spacing == '0;

  always_comb begin
    logic [1:0] bank;
    bank = pointer;
    turn = '0;
    turn_bank = '0;
    if (waiting) begin
      turn[wait_bank] = 1'b1;
      turn_bank = wait_bank;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        bank = pointer + 2'(k);
        if (turn == '0 && mc_req_valid[bank]) begin
          turn[bank] = 1'b1;
          turn_bank = bank;
        end
      end
    end
  end

  always_comb begin
    turn_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (turn[b]) begin
        turn_mask = turn_mask | mc_req_mask[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      disjoint[b] = (mc_req_mask[b] & turn_mask) == '0;
    end
  end

  assign turn_ready = (turn & covered) != '0;

  // GRANT
  // While the turn waits, the other banks are taken round-robin among
  // themselves: the search starts at the pointer, which has moved past the
  // waiting bank and past each bank granted since. With no bank waiting, the
  // banks from the pointer to the turn do not request, so this is the order
  // from the bank after the turn.
  logic [1:0] disjoint_bank;

  always_comb begin
    logic [1:0] bank;
    disjoint_grant = '0;
    disjoint_bank = '0;
    for (int k = 0; k < BANKS; k++) begin
      bank = pointer + 2'(k);
      if (disjoint_grant == '0 && !turn[bank] && covered[bank] && disjoint[bank]) begin
        disjoint_grant[bank] = 1'b1;
        disjoint_bank = bank;
      end
    end
  end

  assign grant = !decide ? '0 : turn_ready ? turn : disjoint_grant;

  always_comb begin
    grant_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        grant_mask = grant_mask | mc_req_mask[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '1;
      mc_grant <= '0;
    end else begin
      credit <= available & ~grant_mask;
      mc_grant <= grant;
    end
  end

  // POINTER AND SPACING
  // The pointer moves past the turn when it is granted or starts to wait, and
  // past each bank granted while it waits. The waiting bank's own grant
  // leaves it where the other banks' grants took it.
  // One grant every 16 cycles keeps the tiles back to back on the tree. It
  // also covers the two cycles after a grant in which the bank still shows
  // the granted request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      waiting <= 1'b0;
      wait_bank <= '0;
    end else if (decide && turn != '0) begin
      waiting <= ~turn_ready;
      wait_bank <= turn_bank;
      if (!turn_ready && disjoint_grant != '0) begin
        pointer <= disjoint_bank + 1'b1;
      end else if (!waiting) begin
        pointer <= turn_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (grant != '0) begin
      spacing <= SPACING_BITS'(BEATS - 1);
    end else if (!decide) begin
      spacing <= spacing - 1'b1;
    end
  end

  // ROOT SELECT
  logic [ROWS-1:0]              select_valid;
  logic                         select_last;
  logic                         select_error;
  logic [BEAT_BITS-1:0]         select_data;
  logic [TILE_BITS-1:0]         select_tile;
  logic [ROWS*SLICE_BITS-1:0]   select_slices;
  logic                         select_clk;

  // Grant spacing leaves at most one bank streaming, so its valid selects.
  always_comb begin
    select_valid = '0;
    select_last = 1'b0;
    select_error = 1'b0;
    select_data = '0;
    select_tile = '0;
    select_slices = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (mc_beat_valid[b]) begin
        select_valid = select_valid | mc_beat_mask[b];
        select_last = select_last | mc_beat_last[b];
        select_error = select_error | mc_beat_error[b];
        select_data = select_data | mc_beat_data[b];
        select_tile = select_tile | {mc_beat_tile[b], 2'(b)};
        select_slices = select_slices | mc_beat_slices[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= select_valid;
    end
  end

  brc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (mc_beat_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    beat_last <= select_last;
    beat_error <= select_error;
    beat_data <= select_data;
    beat_tile <= select_tile;
    beat_slices <= select_slices;
  end

endmodule
