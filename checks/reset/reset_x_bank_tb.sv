module reset_x_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.943;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;   // inputs change just after an edge
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 256;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_core_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  task automatic release_core_reset;
    core_rst_n = 1'b1;
  endtask

  // The top passes the ring reset on into core_clk through one more
  // synchronizer, so the bank sees it two core_clk edges later.
  task automatic release_ring_reset;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #DRIVE_DELAY ring_core_rst_n = 1'b1;
  endtask

  // PORTS
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;
  logic         req_valid = 1'b0;
  logic [3:0]   req_row = '0;
  logic [29:0]  req_tile = '0;
  logic [1:0]   req_slice = '0;
  logic         ack_valid;
  logic         ack_retry;
  logic [3:0]   ack_row;
  logic         ack_hold_valid;
  logic [3:0]   ack_hold_row;
  logic         fetch_valid;
  logic [29:0]  fetch_tile;
  logic [2:0]   fetch_slot;
  logic         fetch_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [2:0]   fill_slot = '0;
  logic [127:0] fill_data = '0;
  logic         fill_error = 1'b0;
  logic         mc_req_valid;
  logic [15:0]  mc_req_mask;
  logic         mc_grant = 1'b0;
  logic         mc_beat_valid;
  logic         mc_beat_last;
  logic [127:0] mc_beat_data;
  logic         mc_beat_error;
  logic [29:0]  mc_beat_tile;
  logic [15:0]  mc_beat_mask;
  logic [31:0]  mc_beat_slices;
  logic         ring_si = 1'b0;
  logic         ring_so;
  logic         ring_capture = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;

  brc_bank dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req_valid       (req_valid),
    .req_row         (req_row),
    .req_tile        (req_tile),
    .req_slice       (req_slice),
    .ack_valid       (ack_valid),
    .ack_retry       (ack_retry),
    .ack_row         (ack_row),
    .ack_hold_valid  (ack_hold_valid),
    .ack_hold_row    (ack_hold_row),
    .fetch_valid     (fetch_valid),
    .fetch_tile      (fetch_tile),
    .fetch_slot      (fetch_slot),
    .fetch_ready     (fetch_ready),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .mc_req_valid    (mc_req_valid),
    .mc_req_mask     (mc_req_mask),
    .mc_grant        (mc_grant),
    .mc_beat_valid   (mc_beat_valid),
    .mc_beat_last    (mc_beat_last),
    .mc_beat_data    (mc_beat_data),
    .mc_beat_error   (mc_beat_error),
    .mc_beat_tile    (mc_beat_tile),
    .mc_beat_mask    (mc_beat_mask),
    .mc_beat_slices  (mc_beat_slices),
    .ring_si         (ring_si),
    .ring_so         (ring_so),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update)
  );

  // CONTROL OUTPUTS
  // The handshakes, the accept or retry answer and the beat's last and error
  // flags. Row numbers, tiles, masks, slots and data are qualified by their
  // valid and are left out.
  localparam int OUTPUTS = 8;
  wire [OUTPUTS-1:0] unknown = {$isunknown(mc_beat_error), $isunknown(mc_beat_last),
                                $isunknown(mc_beat_valid), $isunknown(mc_req_valid),
                                $isunknown(fetch_valid), $isunknown(ack_hold_valid),
                                $isunknown(ack_retry), $isunknown(ack_valid)};

  function automatic string output_name(input int index);
    case (index)
      0: return "ack_valid";
      1: return "ack_retry";
      2: return "ack_hold_valid";
      3: return "fetch_valid";
      4: return "mc_req_valid";
      5: return "mc_beat_valid";
      6: return "mc_beat_last";
      default: return "mc_beat_error";
    endcase
  endfunction

  `include "reset_x_check.svh"

endmodule
