// Registers of one leaf row at the north edge.
module brc_leaf_station
  import brc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // LEAF PORT
  input  logic                       leaf_req_valid,
  input  logic [TILE_BITS-1:0]       leaf_req_tile,
  input  logic [SLICE_BITS-1:0]      leaf_req_slice,
  output logic                       leaf_ack_valid,
  output logic                       leaf_ack_retry,
  input  logic                       leaf_credit,
  output logic                       leaf_rsp_valid,
  output logic                       leaf_rsp_last,
  output logic [SLICE_DATA_BITS-1:0] leaf_rsp_data,
  output logic [TILE_BITS-1:0]       leaf_rsp_tile,
  output logic                       leaf_rsp_error,

  // CROSSBAR SIDE
  output logic                       req_valid,
  output logic [TILE_BITS-1:0]       req_tile,
  output logic [SLICE_BITS-1:0]      req_slice,
  input  logic                       ack_valid,
  input  logic                       ack_retry,

  // ROOT SIDE
  output logic                       credit,

  // BRANCH SIDE
  input  logic                       beat_valid,     // beat for this row
  input  logic                       beat_last,
  input  logic                       beat_error,
  input  logic [BEAT_BITS-1:0]       beat_data,
  input  logic [TILE_BITS-1:0]       beat_tile,
  input  logic [SLICE_BITS-1:0]      beat_slice
);

  logic request_clk;
  logic response_clk;

  // REQUEST INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= leaf_req_valid;
    end
  end

  brc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (leaf_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_tile <= leaf_req_tile;
    req_slice <= leaf_req_slice;
  end

  // ACCEPT AND RETRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_ack_valid <= 1'b0;
      leaf_ack_retry <= 1'b0;
    end else begin
      leaf_ack_valid <= ack_valid;
      leaf_ack_retry <= ack_retry;
    end
  end

  // CREDIT INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= leaf_credit;
    end
  end

  // RESPONSE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_rsp_valid <= 1'b0;
      leaf_rsp_last <= 1'b0;
      leaf_rsp_error <= 1'b0;
    end else begin
      leaf_rsp_valid <= beat_valid;
      leaf_rsp_last <= beat_valid & beat_last;
      leaf_rsp_error <= beat_valid & beat_error;
    end
  end

  brc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    leaf_rsp_data <= beat_data[SLICE_DATA_BITS*beat_slice +: SLICE_DATA_BITS];
    leaf_rsp_tile <= beat_tile;
  end

endmodule
