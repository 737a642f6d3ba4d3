// Request crossbar from the 16 leaf rows to the 4 banks, with the answer return.
module brc_request_crossbar
  import brc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // LEAF STATIONS
  input  logic [ROWS-1:0]                       row_valid,
  input  logic [ROWS-1:0][TILE_BITS-1:0]        row_tile,
  input  logic [ROWS-1:0][SLICE_BITS-1:0]       row_slice,
  input  logic [ROWS-1:0][BANKS-1:0]            row_match,        // request is for the bank's hold tile
  output logic [BANKS-1:0][BANK_TILE_BITS-1:0]  hold_tile,
  output logic [ROWS-1:0]                       row_ack_valid,
  output logic [ROWS-1:0]                       row_ack_retry,

  // BANKS
  output logic [BANKS-1:0]                      req_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0]        req_row,
  output logic [BANKS-1:0][BANK_TILE_BITS-1:0]  req_tile,
  output logic [BANKS-1:0][SLICE_BITS-1:0]      req_slice,
  input  logic [BANKS-1:0]                      ack_valid,
  input  logic [BANKS-1:0]                      ack_retry,
  input  logic [BANKS-1:0][ROW_BITS-1:0]        ack_row,
  input  logic [BANKS-1:0]                      ack_hold_valid,
  input  logic [BANKS-1:0][ROW_BITS-1:0]        ack_hold_row
);

  localparam int RETRY_STAGES = 4;       // crossbar output to leaf output register

  function automatic logic [ROWS-1:0] first_one(input logic [ROWS-1:0] rows);
    logic seen;
    seen = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      first_one[r] = rows[r] & ~seen;
      seen = seen | rows[r];
    end
  endfunction

  logic [ROWS-1:0][1:0]                row_bank;
  logic [ROWS-1:0][BANK_TILE_BITS-1:0] row_bank_tile;
  logic [BANKS-1:0][ROWS-1:0]          winner;
  logic [ROWS-1:0]                     taken;
  logic [ROWS-1:0]                     loser;

  // HOLD REGISTER
  // The banks' hold is registered at the crossbar and used one cycle later,
  // so that no path runs from a bank's hold register through the arbiters
  // in one cycle.
  logic [BANKS-1:0]               hold_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] hold_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= ack_hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    hold_row <= ack_hold_row;
  end

  // HOLD TILE
  // A bank's hold becomes active only at its decision on a refused request of
  // the holding row. That decision comes out of the bank two cycles after the
  // request left the output register, so the tile sent two cycles earlier is
  // the tile that the holder was refused, and only that tile wins on the hold.
  logic [BANKS-1:0][BANK_TILE_BITS-1:0] sent_tile;
  logic [BANKS-1:0][BANK_TILE_BITS-1:0] decided_tile;
  logic [BANKS-1:0]                     hold_activation;

  always_ff @(posedge clk) begin
    sent_tile <= req_tile;
    decided_tile <= sent_tile;
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_hold_tile
    logic                      hold_tile_clk;
    logic [BANK_TILE_BITS-1:0] tile;

    assign hold_activation[b] = ack_hold_valid[b] & ~hold_valid[b];

    brc_clock_gate u_hold_tile_gate (
      .clk         (clk),
      .enable      (hold_activation[b]),
      .test_enable (scan_en),
      .gated_clk   (hold_tile_clk)
    );

    always_ff @(posedge hold_tile_clk) begin
      tile <= decided_tile[b];
    end

    assign hold_tile[b] = tile;
  end

  // HOLD IN FORCE
  // The holder's request for the hold's tile wins only once the hold's tile
  // is in place: the match registered in the first cycle of a new hold was
  // taken against the old tile, so that cycle is left out. The holder thus
  // wins on a new hold one cycle after the crossbar registers it.
  // hold_force: the holder presents the hold's tile and does not yield.
  // hold_pointer: it presents the hold's tile and yields, and then wins
  // only behind a presenting turn row.
  logic [BANKS-1:0] hold_fresh;
  logic [BANKS-1:0] hold_present;
  logic [BANKS-1:0] hold_force;
  logic [BANKS-1:0] hold_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_fresh <= '0;
    end else begin
      hold_fresh <= hold_activation;
    end
  end

  // BANK BITS
  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    assign row_bank[r] = row_tile[r][1:0];
    assign row_bank_tile[r] = row_tile[r][TILE_BITS-1:2];
  end

  // ARBITRATION PER BANK
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [ROWS-1:0]           request;
    logic [ROW_BITS-1:0]       pointer;
    logic [ROWS-1:0]           from_pointer;
    logic [ROWS-1:0]           upper_request;
    logic [ROWS-1:0]           round_robin;
    logic [ROWS-1:0]           hold_onehot;
    logic                      hold_hit;
    logic                      hold_contest;
    logic                      hold_yield;
    logic                      hold_yield_next;
    logic [ROWS-1:0]           lost;
    logic                      turn_valid;
    logic [ROW_BITS-1:0]       turn_row;
    logic [ROWS-1:0]           turn_onehot;
    logic                      turn_hit;
    logic [ROWS-1:0]           lost_after;
    logic                      turn_found;
    logic [ROW_BITS-1:0]       turn_next;
    logic [ROW_BITS-1:0]       winner_row;
    logic [BANK_TILE_BITS-1:0] winner_tile;
    logic [SLICE_BITS-1:0]     winner_slice;
    logic                      bank_clk;
    logic [ROW_BITS-1:0]       output_row;
    logic [BANK_TILE_BITS-1:0] output_tile;
    logic [SLICE_BITS-1:0]     output_slice;

    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        request[r] = row_valid[r] & (row_bank[r] == 2'(b));
        from_pointer[r] = (r >= int'(pointer));
      end
    end

    // round robin from the pointer
    assign upper_request = request & from_pointer;
    assign round_robin = (upper_request != '0) ? first_one(upper_request) : first_one(request);

    // HOLD AGAINST TURN
    // The holder's request for the hold's tile wins over the pointer. Against
    // another row with the turn the two alternate, so neither keeps the other
    // from the bank for more than one presentation. While the holder yields,
    // a presenting turn row goes first.
    assign hold_onehot = ROWS'(1) << hold_row[b];
    assign turn_onehot = ROWS'(1) << turn_row;
    assign turn_hit = turn_valid & ((request & turn_onehot) != '0);
    assign hold_present[b] = hold_valid[b] & ~hold_fresh[b] & row_match[hold_row[b]][b];
    assign hold_force[b] = hold_present[b] & ~hold_yield;
    assign hold_pointer[b] = hold_present[b] & hold_yield;
    assign hold_contest = hold_present[b] & turn_hit & (turn_row != hold_row[b]);
    assign hold_yield_next = hold_contest ? ~hold_yield : hold_yield;

    assign hold_hit = hold_force[b] & ((request & hold_onehot) != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_yield <= 1'b0;
      end else begin
        hold_yield <= hold_yield_next;
      end
    end

    always_comb begin
      if (hold_hit) begin
        winner[b] = hold_onehot;
      end else if (turn_hit) begin
        winner[b] = turn_onehot;
      end else if (hold_pointer[b]) begin
        winner[b] = hold_onehot;
      end else begin
        winner[b] = round_robin;
      end
    end

    // LOSERS' TURN
    // The pointer alone can pass over a row that presents in other cycles
    // than the winners, for as long as traffic lasts. A row that loses here
    // waits in lost until it wins, and the turn passes between waiting rows
    // in row order, so every loser wins within ROWS - 1 other turns.
    always_comb begin
      lost_after = lost & ~winner[b];
      turn_found = 1'b0;
      turn_next = '0;
      for (int step = ROWS; step >= 1; step--) begin
        if (lost_after[ROW_BITS'(turn_row + ROW_BITS'(step))]) begin
          turn_found = 1'b1;
          turn_next = ROW_BITS'(turn_row + ROW_BITS'(step));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lost <= '0;
        turn_valid <= 1'b0;
        turn_row <= '0;
      end else begin
        if (request != '0) begin
          lost <= (lost | request) & ~winner[b];
        end
        if (!turn_valid || ((winner[b] & turn_onehot) != '0)) begin
          turn_valid <= turn_found;
          turn_row <= turn_found ? turn_next : turn_row;
        end
      end
    end

    // winner select
    always_comb begin
      winner_row = '0;
      winner_tile = '0;
      winner_slice = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (winner[b][r]) begin
          winner_row = winner_row | ROW_BITS'(r);
          winner_tile = winner_tile | row_bank_tile[r];
          winner_slice = winner_slice | row_slice[r];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (request != '0) begin
        pointer <= winner_row + 1'b1;
      end
    end

    // output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[b] <= 1'b0;
      end else begin
        req_valid[b] <= request != '0;
      end
    end

    brc_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (request != '0),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      output_row <= winner_row;
      output_tile <= winner_tile;
      output_slice <= winner_slice;
    end

    assign req_row[b] = output_row;
    assign req_tile[b] = output_tile;
    assign req_slice[b] = output_slice;
  end

  // LOSERS
  always_comb begin
    taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken = taken | winner[b];
    end
  end

  assign loser = row_valid & ~taken;

  // RETRY DELAY
  // Losers are delayed to land in the cycle in which the banks' answers to
  // the winners of the same cycle reach the leaf stations.
  logic [RETRY_STAGES-1:0][ROWS-1:0] retry_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_delay <= '0;
    end else begin
      retry_delay <= {retry_delay[RETRY_STAGES-2:0], loser};
    end
  end

  // RETURN STATION
  logic [BANKS-1:0]               return_valid;
  logic [BANKS-1:0]               return_retry;
  logic [BANKS-1:0][ROW_BITS-1:0] return_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_retry <= ack_retry;
    return_row <= ack_row;
  end

  // ANSWER PER ROW
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_ack_valid[r] = retry_delay[RETRY_STAGES-1][r];
      row_ack_retry[r] = retry_delay[RETRY_STAGES-1][r];
      for (int b = 0; b < BANKS; b++) begin
        if (return_valid[b] && return_row[b] == ROW_BITS'(r)) begin
          row_ack_valid[r] = 1'b1;
          row_ack_retry[r] = row_ack_retry[r] | return_retry[b];
        end
      end
    end
  end

endmodule
