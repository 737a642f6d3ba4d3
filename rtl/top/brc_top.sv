// Top level of the broadcast read combiner.
module brc_top
  import brc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             ring_clk,
  input  logic                             ring_rst_n,

  // LEAF PORTS
  input  logic [ROWS-1:0]                  leaf_req_valid,
  input  logic [ROWS*TILE_BITS-1:0]        leaf_req_tile,
  input  logic [ROWS*SLICE_BITS-1:0]       leaf_req_slice,
  output logic [ROWS-1:0]                  leaf_ack_valid,
  output logic [ROWS-1:0]                  leaf_ack_retry,
  input  logic [ROWS-1:0]                  leaf_credit,
  output logic [ROWS-1:0]                  leaf_rsp_valid,
  output logic [ROWS-1:0]                  leaf_rsp_last,
  output logic [ROWS*SLICE_DATA_BITS-1:0]  leaf_rsp_data,
  output logic [ROWS*TILE_BITS-1:0]        leaf_rsp_tile,
  output logic [ROWS-1:0]                  leaf_rsp_error,

  // AXI4 READ PORT
  output logic                             axi_arvalid,
  input  logic                             axi_arready,
  output logic [4:0]                       axi_arid,
  output logic [39:0]                      axi_araddr,
  output logic [7:0]                       axi_arlen,
  output logic [2:0]                       axi_arsize,
  output logic [1:0]                       axi_arburst,
  input  logic                             axi_rvalid,
  output logic                             axi_rready,
  input  logic [4:0]                       axi_rid,
  input  logic [BEAT_BITS-1:0]             axi_rdata,
  input  logic [1:0]                       axi_rresp,
  input  logic                             axi_rlast,

  // RING
  input  logic                             ring_si,
  output logic                             ring_so,
  input  logic                             ring_capture,
  input  logic                             ring_shift,
  input  logic                             ring_update,

  // TEST
  input  logic                             scan_en,
  input  logic                             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]           scan_in,         // top chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int GROUPS = ROWS / 4;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_core_reset_n;

  brc_reset_sync u_reset_sync (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .core_reset_n      (core_reset_n),
    .ring_reset_n      (ring_reset_n),
    .ring_core_reset_n (ring_core_reset_n)
  );

  // LEAF STATIONS
  logic [ROWS-1:0]                   row_valid;
  logic [ROWS-1:0][TILE_BITS-1:0]    row_tile;
  logic [ROWS-1:0][SLICE_BITS-1:0]   row_slice;
  logic [ROWS-1:0]                   row_ack_valid;
  logic [ROWS-1:0]                   row_ack_retry;
  logic [ROWS-1:0]                   credit_pulse;
  logic [ROWS-1:0]                   root_valid;
  logic                              root_last;
  logic                              root_error;
  logic [BEAT_BITS-1:0]              root_data;
  logic [TILE_BITS-1:0]              root_tile;
  logic [ROWS*SLICE_BITS-1:0]        root_slices;
  logic [GROUPS-1:0][3:0]            branch_valid;
  logic [GROUPS-1:0]                 branch_last;
  logic [GROUPS-1:0]                 branch_error;
  logic [GROUPS-1:0][BEAT_BITS-1:0]  branch_data;
  logic [GROUPS-1:0][TILE_BITS-1:0]  branch_tile;
  logic [GROUPS-1:0][4*SLICE_BITS-1:0] branch_slices;

  // HOLD MATCH
  // Each row's request at the leaf port is compared with the hold tile of
  // every bank and registered beside the leaf station, in the same edge as
  // the request, so the crossbar reads in each cycle which rows present a
  // bank's hold tile. The four hold tiles run along the north strip.
  logic [BANKS-1:0][BANK_TILE_BITS-1:0] hold_tile;
  logic [ROWS-1:0][BANKS-1:0]           row_match;

  for (genvar r = 0; r < ROWS; r++) begin : gen_match
    logic [TILE_BITS-1:0] port_tile;

    assign port_tile = leaf_req_tile[TILE_BITS*r +: TILE_BITS];

    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
      always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
          row_match[r][b] <= 1'b0;
        end else begin
          row_match[r][b] <= leaf_req_valid[r] & (port_tile[1:0] == 2'(b)) &
                             (port_tile[TILE_BITS-1:2] == hold_tile[b]);
        end
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : gen_leaf
    brc_leaf_station u_leaf_station (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .leaf_req_valid (leaf_req_valid[r]),
      .leaf_req_tile  (leaf_req_tile[TILE_BITS*r +: TILE_BITS]),
      .leaf_req_slice (leaf_req_slice[SLICE_BITS*r +: SLICE_BITS]),
      .leaf_ack_valid (leaf_ack_valid[r]),
      .leaf_ack_retry (leaf_ack_retry[r]),
      .leaf_credit    (leaf_credit[r]),
      .leaf_rsp_valid (leaf_rsp_valid[r]),
      .leaf_rsp_last  (leaf_rsp_last[r]),
      .leaf_rsp_data  (leaf_rsp_data[SLICE_DATA_BITS*r +: SLICE_DATA_BITS]),
      .leaf_rsp_tile  (leaf_rsp_tile[TILE_BITS*r +: TILE_BITS]),
      .leaf_rsp_error (leaf_rsp_error[r]),
      .req_valid      (row_valid[r]),
      .req_tile       (row_tile[r]),
      .req_slice      (row_slice[r]),
      .ack_valid      (row_ack_valid[r]),
      .ack_retry      (row_ack_retry[r]),
      .credit         (credit_pulse[r]),
      .beat_valid     (branch_valid[r/4][r%4]),
      .beat_last      (branch_last[r/4]),
      .beat_error     (branch_error[r/4]),
      .beat_data      (branch_data[r/4]),
      .beat_tile      (branch_tile[r/4]),
      .beat_slice     (branch_slices[r/4][SLICE_BITS*(r%4) +: SLICE_BITS])
    );
  end

  // BRANCH STATIONS
  for (genvar g = 0; g < GROUPS; g++) begin : gen_branch
    brc_branch_station u_branch_station (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .in_valid   (root_valid[4*g +: 4]),
      .in_last    (root_last),
      .in_error   (root_error),
      .in_data    (root_data),
      .in_tile    (root_tile),
      .in_slices  (root_slices[4*SLICE_BITS*g +: 4*SLICE_BITS]),
      .out_valid  (branch_valid[g]),
      .out_last   (branch_last[g]),
      .out_error  (branch_error[g]),
      .out_data   (branch_data[g]),
      .out_tile   (branch_tile[g]),
      .out_slices (branch_slices[g])
    );
  end

  // BANK SIGNALS
  logic [BANKS-1:0]                      req_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]        req_row;
  logic [BANKS-1:0][BANK_TILE_BITS-1:0]  req_tile;
  logic [BANKS-1:0][SLICE_BITS-1:0]      req_slice;
  logic [BANKS-1:0]                      ack_valid;
  logic [BANKS-1:0]                      ack_retry;
  logic [BANKS-1:0][ROW_BITS-1:0]        ack_row;
  logic [BANKS-1:0]                      ack_hold_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]        ack_hold_row;
  logic [BANKS-1:0]                      fetch_valid;
  logic [BANKS-1:0][BANK_TILE_BITS-1:0]  fetch_tile;
  logic [BANKS-1:0][2:0]                 fetch_slot;
  logic [BANKS-1:0]                      fetch_ready;
  logic [BANKS-1:0]                      fill_valid;
  logic [2:0]                            fill_slot;
  logic [BEAT_BITS-1:0]                  fill_data;
  logic                                  fill_error;
  logic [BANKS-1:0]                      mc_req_valid;
  logic [BANKS-1:0][ROWS-1:0]            mc_req_mask;
  logic [BANKS-1:0]                      mc_grant;
  logic [BANKS-1:0]                      mc_beat_valid;
  logic [BANKS-1:0]                      mc_beat_last;
  logic [BANKS-1:0][BEAT_BITS-1:0]       mc_beat_data;
  logic [BANKS-1:0]                      mc_beat_error;
  logic [BANKS-1:0][BANK_TILE_BITS-1:0]  mc_beat_tile;
  logic [BANKS-1:0][ROWS-1:0]            mc_beat_mask;
  logic [BANKS-1:0][ROWS*SLICE_BITS-1:0] mc_beat_slices;

  // REQUEST CROSSBAR
  brc_request_crossbar u_request_crossbar (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_tile       (row_tile),
    .row_slice      (row_slice),
    .row_match      (row_match),
    .hold_tile      (hold_tile),
    .row_ack_valid  (row_ack_valid),
    .row_ack_retry  (row_ack_retry),
    .req_valid      (req_valid),
    .req_row        (req_row),
    .req_tile       (req_tile),
    .req_slice      (req_slice),
    .ack_valid      (ack_valid),
    .ack_retry      (ack_retry),
    .ack_row        (ack_row),
    .ack_hold_valid (ack_hold_valid),
    .ack_hold_row   (ack_hold_row)
  );

  // RESPONSE ROOT
  brc_response_root u_response_root (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .credit_pulse   (credit_pulse),
    .mc_req_valid   (mc_req_valid),
    .mc_req_mask    (mc_req_mask),
    .mc_grant       (mc_grant),
    .mc_beat_valid  (mc_beat_valid),
    .mc_beat_last   (mc_beat_last),
    .mc_beat_data   (mc_beat_data),
    .mc_beat_error  (mc_beat_error),
    .mc_beat_tile   (mc_beat_tile),
    .mc_beat_mask   (mc_beat_mask),
    .mc_beat_slices (mc_beat_slices),
    .beat_valid     (root_valid),
    .beat_last      (root_last),
    .beat_error     (root_error),
    .beat_data      (root_data),
    .beat_tile      (root_tile),
    .beat_slices    (root_slices)
  );

  // AXI READ PORT
  brc_axi_read_port u_axi_read_port (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .fetch_valid (fetch_valid),
    .fetch_tile  (fetch_tile),
    .fetch_slot  (fetch_slot),
    .fetch_ready (fetch_ready),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_data   (fill_data),
    .fill_error  (fill_error)
  );

  // RING SEGMENT
  logic top_ring_so;
  logic bank0_ring_so;
  logic bank1_ring_so;
  logic bank2_ring_so;

  brc_ring_top u_ring_top (
    .core_clk          (core_clk),
    .ring_core_reset_n (ring_core_reset_n),
    .error_beat        ((fill_valid != '0) & fill_error),
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ring_si           (ring_si),
    .ring_capture      (ring_capture),
    .ring_shift        (ring_shift),
    .ring_so           (top_ring_so)
  );

  // BANKS, RING ORDER 0 TO 3
  brc_bank u_bank0 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n),
    .ring_rst_n       (ring_reset_n),
    .ring_core_rst_n  (ring_core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4:0]),
    .scan_out         (scan_out[4:0]),
    .req_valid        (req_valid[0]),
    .req_row          (req_row[0]),
    .req_tile         (req_tile[0]),
    .req_slice        (req_slice[0]),
    .ack_valid        (ack_valid[0]),
    .ack_retry        (ack_retry[0]),
    .ack_row          (ack_row[0]),
    .ack_hold_valid   (ack_hold_valid[0]),
    .ack_hold_row     (ack_hold_row[0]),
    .fetch_valid      (fetch_valid[0]),
    .fetch_tile       (fetch_tile[0]),
    .fetch_slot       (fetch_slot[0]),
    .fetch_ready      (fetch_ready[0]),
    .fill_valid       (fill_valid[0]),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data),
    .fill_error       (fill_error),
    .mc_req_valid     (mc_req_valid[0]),
    .mc_req_mask      (mc_req_mask[0]),
    .mc_grant         (mc_grant[0]),
    .mc_beat_valid    (mc_beat_valid[0]),
    .mc_beat_last     (mc_beat_last[0]),
    .mc_beat_data     (mc_beat_data[0]),
    .mc_beat_error    (mc_beat_error[0]),
    .mc_beat_tile     (mc_beat_tile[0]),
    .mc_beat_mask     (mc_beat_mask[0]),
    .mc_beat_slices   (mc_beat_slices[0]),
    .ring_si          (top_ring_so),
    .ring_so          (bank0_ring_so),
    .ring_capture     (ring_capture),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update)
  );

  brc_bank u_bank1 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n),
    .ring_rst_n       (ring_reset_n),
    .ring_core_rst_n  (ring_core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:5]),
    .scan_out         (scan_out[9:5]),
    .req_valid        (req_valid[1]),
    .req_row          (req_row[1]),
    .req_tile         (req_tile[1]),
    .req_slice        (req_slice[1]),
    .ack_valid        (ack_valid[1]),
    .ack_retry        (ack_retry[1]),
    .ack_row          (ack_row[1]),
    .ack_hold_valid   (ack_hold_valid[1]),
    .ack_hold_row     (ack_hold_row[1]),
    .fetch_valid      (fetch_valid[1]),
    .fetch_tile       (fetch_tile[1]),
    .fetch_slot       (fetch_slot[1]),
    .fetch_ready      (fetch_ready[1]),
    .fill_valid       (fill_valid[1]),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data),
    .fill_error       (fill_error),
    .mc_req_valid     (mc_req_valid[1]),
    .mc_req_mask      (mc_req_mask[1]),
    .mc_grant         (mc_grant[1]),
    .mc_beat_valid    (mc_beat_valid[1]),
    .mc_beat_last     (mc_beat_last[1]),
    .mc_beat_data     (mc_beat_data[1]),
    .mc_beat_error    (mc_beat_error[1]),
    .mc_beat_tile     (mc_beat_tile[1]),
    .mc_beat_mask     (mc_beat_mask[1]),
    .mc_beat_slices   (mc_beat_slices[1]),
    .ring_si          (bank0_ring_so),
    .ring_so          (bank1_ring_so),
    .ring_capture     (ring_capture),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update)
  );

  brc_bank u_bank2 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n),
    .ring_rst_n       (ring_reset_n),
    .ring_core_rst_n  (ring_core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[14:10]),
    .scan_out         (scan_out[14:10]),
    .req_valid        (req_valid[2]),
    .req_row          (req_row[2]),
    .req_tile         (req_tile[2]),
    .req_slice        (req_slice[2]),
    .ack_valid        (ack_valid[2]),
    .ack_retry        (ack_retry[2]),
    .ack_row          (ack_row[2]),
    .ack_hold_valid   (ack_hold_valid[2]),
    .ack_hold_row     (ack_hold_row[2]),
    .fetch_valid      (fetch_valid[2]),
    .fetch_tile       (fetch_tile[2]),
    .fetch_slot       (fetch_slot[2]),
    .fetch_ready      (fetch_ready[2]),
    .fill_valid       (fill_valid[2]),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data),
    .fill_error       (fill_error),
    .mc_req_valid     (mc_req_valid[2]),
    .mc_req_mask      (mc_req_mask[2]),
    .mc_grant         (mc_grant[2]),
    .mc_beat_valid    (mc_beat_valid[2]),
    .mc_beat_last     (mc_beat_last[2]),
    .mc_beat_data     (mc_beat_data[2]),
    .mc_beat_error    (mc_beat_error[2]),
    .mc_beat_tile     (mc_beat_tile[2]),
    .mc_beat_mask     (mc_beat_mask[2]),
    .mc_beat_slices   (mc_beat_slices[2]),
    .ring_si          (bank1_ring_so),
    .ring_so          (bank2_ring_so),
    .ring_capture     (ring_capture),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update)
  );

  brc_bank u_bank3 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n),
    .ring_rst_n       (ring_reset_n),
    .ring_core_rst_n  (ring_core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:15]),
    .scan_out         (scan_out[19:15]),
    .req_valid        (req_valid[3]),
    .req_row          (req_row[3]),
    .req_tile         (req_tile[3]),
    .req_slice        (req_slice[3]),
    .ack_valid        (ack_valid[3]),
    .ack_retry        (ack_retry[3]),
    .ack_row          (ack_row[3]),
    .ack_hold_valid   (ack_hold_valid[3]),
    .ack_hold_row     (ack_hold_row[3]),
    .fetch_valid      (fetch_valid[3]),
    .fetch_tile       (fetch_tile[3]),
    .fetch_slot       (fetch_slot[3]),
    .fetch_ready      (fetch_ready[3]),
    .fill_valid       (fill_valid[3]),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data),
    .fill_error       (fill_error),
    .mc_req_valid     (mc_req_valid[3]),
    .mc_req_mask      (mc_req_mask[3]),
    .mc_grant         (mc_grant[3]),
    .mc_beat_valid    (mc_beat_valid[3]),
    .mc_beat_last     (mc_beat_last[3]),
    .mc_beat_data     (mc_beat_data[3]),
    .mc_beat_error    (mc_beat_error[3]),
    .mc_beat_tile     (mc_beat_tile[3]),
    .mc_beat_mask     (mc_beat_mask[3]),
    .mc_beat_slices   (mc_beat_slices[3]),
    .ring_si          (bank2_ring_so),
    .ring_so          (ring_so),
    .ring_capture     (ring_capture),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, so their outputs are
  // tied here.
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
