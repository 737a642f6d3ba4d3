// Multicast issue of staged tiles, oldest first, with the bank's beat output register.
module brc_multicast_issue
  import brc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      staged_valid,
  input  logic [SLOT_BITS-1:0]      staged_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_TILE_BITS-1:0] staged_tile,          // bits 6:0 repeat staged_set
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SET_BITS-1:0]       staged_set,
  input  logic                      staged_way,
  input  logic [2:0]                staged_slot,

  output logic                      mask_read_enable,
  output logic [SET_BITS-1:0]       mask_read_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]               mask_read_data0,      // bits 52:48 repeat staged_entry
  input  logic [63:0]               mask_read_data1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      mc_req_valid,
  output logic [ROWS-1:0]           mc_req_mask,
  input  logic                      mc_grant,

  output logic                      read_valid,
  output logic [2:0]                read_slot,
  output logic [3:0]                read_beat,
  input  logic                      beat_valid,
  input  logic [BEAT_BITS-1:0]      beat_data,
  input  logic                      beat_error,

  output logic                      mc_beat_valid,
  output logic                      mc_beat_last,
  output logic [BEAT_BITS-1:0]      mc_beat_data,
  output logic                      mc_beat_error,
  output logic [BANK_TILE_BITS-1:0] mc_beat_tile,
  output logic [ROWS-1:0]           mc_beat_mask,
  output logic [2*ROWS-1:0]         mc_beat_slices,

  output logic                      done_valid,
  output logic [SLOT_BITS-1:0]      done_entry,
  output logic [2:0]                done_slot
);

  localparam int TAG_LOW = SET_BITS;
  localparam int QUEUE_DEPTH = STAGING_SLOTS;

  logic [SLOT_BITS-1:0]             queue_entry [QUEUE_DEPTH];
  logic [BANK_TILE_BITS-1:TAG_LOW]  queue_tag [QUEUE_DEPTH];       // tile above the set bits
  logic [SET_BITS-1:0]              queue_set [QUEUE_DEPTH];
  logic                             queue_way [QUEUE_DEPTH];
  logic [2:0]                       queue_slot [QUEUE_DEPTH];
  logic [2:0]                       queue_head;
  logic [2:0]                       queue_tail;
  logic [3:0]                       queue_count;
  logic                             pop;

  logic                             mask_pending;
  logic                             head_granted;
  logic [2*ROWS+15:0]               mask_word;
  logic [1:0]                       first_pipeline;
  logic [1:0]                       last_pipeline;

  // STAGED QUEUE
  always_ff @(posedge clk) begin
    if (staged_valid) begin
      queue_entry[queue_tail] <= staged_entry;
      queue_tag[queue_tail] <= staged_tile[BANK_TILE_BITS-1:TAG_LOW];
      queue_set[queue_tail] <= staged_set;
      queue_way[queue_tail] <= staged_way;
      queue_slot[queue_tail] <= staged_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 3'(pop);
      queue_tail <= queue_tail + 3'(staged_valid);
      queue_count <= queue_count + 4'(staged_valid) - 4'(pop);
    end
  end

  // MASK READ
  // The SRAM keeps its read data until the next read, and no read is made while the
  // head tile waits for its grant or streams its first beats, so mask_word stays valid.
  assign mask_read_enable = (queue_count != 4'd0) && !mask_pending && !mc_req_valid && !head_granted;
  assign mask_read_set = queue_set[queue_head];
  assign mask_word = queue_way[queue_head] ? mask_read_data1[2*ROWS+15:0] : mask_read_data0[2*ROWS+15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_pending <= 1'b0;
    end else begin
      mask_pending <= mask_read_enable;
    end
  end

  // ROOT REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_req_valid <= 1'b0;
    end else if (mc_grant) begin
      mc_req_valid <= 1'b0;
    end else if (mask_pending) begin
      mc_req_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_pending) begin
      mc_req_mask <= mask_word[ROWS-1:0];
    end
  end

  // GRANT REGISTER AND STAGING READS
  // The root streams one tile at a time and grants at most once in 16 cycles, so a grant
  // never arrives while the reads of the previous tile are still under way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (mc_grant) begin
      read_valid <= 1'b1;
    end else if (read_beat == 4'd15) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mc_grant) begin
      read_beat <= '0;
      read_slot <= queue_slot[queue_head];
    end else if (read_valid) begin
      read_beat <= read_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_granted <= 1'b0;
    end else if (mc_grant) begin
      head_granted <= 1'b1;
    end else if (pop) begin
      head_granted <= 1'b0;
    end
  end

  // BEAT POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pipeline <= '0;
      last_pipeline <= '0;
    end else begin
      first_pipeline <= {first_pipeline[0], read_valid && (read_beat == 4'd0)};
      last_pipeline <= {last_pipeline[0], read_valid && (read_beat == 4'd15)};
    end
  end

  // The head leaves the queue as its first beat enters the output register.
  assign pop = first_pipeline[1];

  // MULTICAST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_beat_valid <= 1'b0;
      mc_beat_last <= 1'b0;
      mc_beat_error <= 1'b0;
    end else begin
      mc_beat_valid <= beat_valid;
      mc_beat_last <= last_pipeline[1];
      mc_beat_error <= beat_valid && beat_error;
    end
  end

  always_ff @(posedge clk) begin
    mc_beat_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      mc_beat_tile <= {queue_tag[queue_head], queue_set[queue_head]};
      mc_beat_mask <= mc_req_mask;
      mc_beat_slices <= mask_word[2*ROWS+15:16];
    end
  end

  // DONE
  // Entry and slot are loaded when the tile leaves the queue and held until its done pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= read_valid && (read_beat == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      done_entry <= queue_entry[queue_head];
      done_slot <= queue_slot[queue_head];
    end
  end

endmodule
