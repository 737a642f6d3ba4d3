// Bank partition of the broadcast read combiner.
module brc_bank
  import brc_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                          core_clk,
  input  logic                          ring_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_rst_n,
  input  logic                          ring_core_rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out,

  // REQUEST AND ANSWER
  input  logic                          req_valid,
  input  logic [ROW_BITS-1:0]           req_row,
  input  logic [BANK_TILE_BITS-1:0]     req_tile,
  input  logic [SLICE_BITS-1:0]         req_slice,
  output logic                          ack_valid,
  output logic                          ack_retry,
  output logic [ROW_BITS-1:0]           ack_row,
  output logic                          ack_hold_valid,
  output logic [ROW_BITS-1:0]           ack_hold_row,

  // READ REQUEST AND FILL
  output logic                          fetch_valid,
  output logic [BANK_TILE_BITS-1:0]     fetch_tile,
  output logic [2:0]                    fetch_slot,
  input  logic                          fetch_ready,
  input  logic                          fill_valid,
  input  logic [2:0]                    fill_slot,
  input  logic [BEAT_BITS-1:0]          fill_data,
  input  logic                          fill_error,

  // MULTICAST
  output logic                          mc_req_valid,
  output logic [ROWS-1:0]               mc_req_mask,
  input  logic                          mc_grant,
  output logic                          mc_beat_valid,
  output logic                          mc_beat_last,
  output logic [BEAT_BITS-1:0]          mc_beat_data,
  output logic                          mc_beat_error,
  output logic [BANK_TILE_BITS-1:0]     mc_beat_tile,
  output logic [ROWS-1:0]               mc_beat_mask,
  output logic [2*ROWS-1:0]             mc_beat_slices,

  // RING
  input  logic                          ring_si,
  output logic                          ring_so,
  input  logic                          ring_capture,
  input  logic                          ring_shift,
  input  logic                          ring_update
);

  // RESET REGISTERS
  logic core_rst_q;
  logic ring_rst_q;
  logic ring_core_rst_q;
  logic rst_n;
  logic ring_reset_n;
  logic ring_core_reset_n;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
    ring_core_rst_q <= ring_core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  assign rst_n = test_mode ? core_rst_n : core_rst_q;
  assign ring_reset_n = test_mode ? ring_rst_n : ring_rst_q;
  assign ring_core_reset_n = test_mode ? ring_core_rst_n : ring_core_rst_q;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // TAG AND MASK SRAMS
  logic                                        tag_read_enable;
  logic [SET_BITS-1:0]                         tag_read_set;
  logic [63:0]                                 tag_read_data0;
  logic [63:0]                                 tag_read_data1;
  logic [1:0]                                  write_enable;
  logic [SET_BITS-1:0]                         write_set;
  logic [63:0]                                 tag_write_data;
  logic [63:0]                                 tag_write_mask;
  logic [63:0]                                 mask_write_data;
  logic [63:0]                                 mask_write_mask;
  logic                                        mask_read_enable;
  logic [SET_BITS-1:0]                         mask_read_set;
  logic [63:0]                                 mask_read_data0;
  logic [63:0]                                 mask_read_data1;

  brc_sram_128x64 u_tag0 (
    .clk           (core_clk),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_set),
    .read_data     (tag_read_data0),
    .write_enable  (write_enable[0]),
    .write_address (write_set),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  brc_sram_128x64 u_tag1 (
    .clk           (core_clk),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_set),
    .read_data     (tag_read_data1),
    .write_enable  (write_enable[1]),
    .write_address (write_set),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  brc_sram_128x64 u_mask0 (
    .clk           (core_clk),
    .read_enable   (mask_read_enable),
    .read_address  (mask_read_set),
    .read_data     (mask_read_data0),
    .write_enable  (write_enable[0]),
    .write_address (write_set),
    .write_data    (mask_write_data),
    .write_mask    (mask_write_mask)
  );

  brc_sram_128x64 u_mask1 (
    .clk           (core_clk),
    .read_enable   (mask_read_enable),
    .read_address  (mask_read_set),
    .read_data     (mask_read_data1),
    .write_enable  (write_enable[1]),
    .write_address (write_set),
    .write_data    (mask_write_data),
    .write_mask    (mask_write_mask)
  );

  // LOOKUP
  logic [FETCH_SLOTS-1:0]                      entry_valid;
  logic [FETCH_SLOTS-1:0]                      entry_issued;
  logic [FETCH_SLOTS-1:0]                      entry_way;
  logic [FETCH_SLOTS-1:0][SET_BITS-1:0]        entry_set;
  logic [FETCH_SLOTS-1:0][BANK_TILE_BITS-1:0]  entry_tile;
  logic [FETCH_SLOTS-1:0]                      entry_due;
  logic                                        alloc_valid;
  logic [SLOT_BITS-1:0]                        alloc_entry;
  logic [BANK_TILE_BITS-1:0]                   alloc_tile;
  logic                                        alloc_way;

  brc_lookup u_lookup (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_row           (req_row),
    .req_tile          (req_tile),
    .req_slice         (req_slice),
    .tag_read_enable   (tag_read_enable),
    .tag_read_set      (tag_read_set),
    .tag_read_data0    (tag_read_data0),
    .tag_read_data1    (tag_read_data1),
    .write_enable      (write_enable),
    .write_set         (write_set),
    .tag_write_data    (tag_write_data),
    .tag_write_mask    (tag_write_mask),
    .mask_write_data   (mask_write_data),
    .mask_write_mask   (mask_write_mask),
    .ack_valid         (ack_valid),
    .ack_retry         (ack_retry),
    .ack_row           (ack_row),
    .ack_hold_valid    (ack_hold_valid),
    .ack_hold_row      (ack_hold_row),
    .entry_valid       (entry_valid),
    .entry_issued      (entry_issued),
    .entry_way         (entry_way),
    .entry_set         (entry_set),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .alloc_tile        (alloc_tile),
    .alloc_way         (alloc_way)
  );

  // FETCH TABLE
  logic                                        select_valid;
  logic [SLOT_BITS-1:0]                        select_entry;
  logic [2:0]                                  select_slot;
  logic                                        issue_valid;
  logic [SLOT_BITS-1:0]                        issue_entry;
  logic                                        filled_valid;
  logic [2:0]                                  filled_slot;
  logic                                        done_valid;
  logic [SLOT_BITS-1:0]                        done_entry;
  logic [2:0]                                  done_slot;
  logic                                        staged_valid;
  logic [SLOT_BITS-1:0]                        staged_entry;
  logic [BANK_TILE_BITS-1:0]                   staged_tile;
  logic [SET_BITS-1:0]                         staged_set;
  logic                                        staged_way;
  logic [2:0]                                  staged_slot;

  brc_fetch_table u_fetch_table (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .alloc_tile        (alloc_tile),
    .alloc_way         (alloc_way),
    .select_valid      (select_valid),
    .select_entry      (select_entry),
    .select_slot       (select_slot),
    .issue_valid       (issue_valid),
    .issue_entry       (issue_entry),
    .filled_valid      (filled_valid),
    .filled_slot       (filled_slot),
    .done_valid        (done_valid),
    .done_entry        (done_entry),
    .entry_valid       (entry_valid),
    .entry_issued      (entry_issued),
    .entry_way         (entry_way),
    .entry_set         (entry_set),
    .entry_tile        (entry_tile),
    .staged_valid      (staged_valid),
    .staged_entry      (staged_entry),
    .staged_tile       (staged_tile),
    .staged_set        (staged_set),
    .staged_way        (staged_way),
    .staged_slot       (staged_slot)
  );

  // WINDOW TIMER
  logic [7:0]                                  window;

  brc_window_timer u_window_timer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .window            (window),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .entry_due         (entry_due)
  );

  // FETCH QUEUE
  brc_fetch_queue u_fetch_queue (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .entry_valid       (entry_valid),
    .entry_due         (entry_due),
    .entry_issued      (entry_issued),
    .entry_tile        (entry_tile),
    .fetch_valid       (fetch_valid),
    .fetch_tile        (fetch_tile),
    .fetch_slot        (fetch_slot),
    .fetch_ready       (fetch_ready),
    .select_valid      (select_valid),
    .select_entry      (select_entry),
    .select_slot       (select_slot),
    .issue_valid       (issue_valid),
    .issue_entry       (issue_entry),
    .done_valid        (done_valid),
    .done_slot         (done_slot)
  );

  // STAGING
  logic [1:0]                                  inject_mode;
  logic [5:0]                                  inject_bit;
  logic                                        read_valid;
  logic [2:0]                                  read_slot;
  logic [3:0]                                  read_beat;
  logic                                        beat_valid;
  logic [BEAT_BITS-1:0]                        beat_data;
  logic                                        beat_error;
  logic                                        beat_corrected;
  logic                                        beat_uncorrectable;

  brc_staging u_staging (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_data          (fill_data),
    .fill_error         (fill_error),
    .staged_valid       (filled_valid),
    .staged_slot        (filled_slot),
    .inject_mode        (inject_mode),
    .inject_bit         (inject_bit),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_beat          (read_beat),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_error         (beat_error),
    .beat_corrected     (beat_corrected),
    .beat_uncorrectable (beat_uncorrectable)
  );

  // MULTICAST ISSUE
  brc_multicast_issue u_multicast_issue (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .staged_valid      (staged_valid),
    .staged_entry      (staged_entry),
    .staged_tile       (staged_tile),
    .staged_set        (staged_set),
    .staged_way        (staged_way),
    .staged_slot       (staged_slot),
    .mask_read_enable  (mask_read_enable),
    .mask_read_set     (mask_read_set),
    .mask_read_data0   (mask_read_data0),
    .mask_read_data1   (mask_read_data1),
    .mc_req_valid      (mc_req_valid),
    .mc_req_mask       (mc_req_mask),
    .mc_grant          (mc_grant),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_beat         (read_beat),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .mc_beat_valid     (mc_beat_valid),
    .mc_beat_last      (mc_beat_last),
    .mc_beat_data      (mc_beat_data),
    .mc_beat_error     (mc_beat_error),
    .mc_beat_tile      (mc_beat_tile),
    .mc_beat_mask      (mc_beat_mask),
    .mc_beat_slices    (mc_beat_slices),
    .done_valid        (done_valid),
    .done_entry        (done_entry),
    .done_slot         (done_slot)
  );

  // RING SEGMENT
  brc_bank_ring u_bank_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .core_clk            (core_clk),
    .ring_core_rst_n     (ring_core_reset_n),
    .scan_en             (scan_en),
    .ring_si             (ring_si),
    .ring_capture        (ring_capture),
    .ring_shift          (ring_shift),
    .ring_update         (ring_update),
    .ring_so             (ring_so),
    .window              (window),
    .inject_mode         (inject_mode),
    .inject_bit          (inject_bit),
    .count_valid         (beat_valid),
    .count_corrected     (beat_corrected),
    .count_uncorrectable (beat_uncorrectable)
  );

endmodule
