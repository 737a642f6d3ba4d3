// Response tree station for one group of four leaf rows.
module brc_branch_station
  import brc_pkg::*;
#(
  parameter int GROUP_ROWS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // FROM ROOT
  input  logic [GROUP_ROWS-1:0]            in_valid,       // one bit per row of the group
  input  logic                             in_last,
  input  logic                             in_error,
  input  logic [BEAT_BITS-1:0]             in_data,
  input  logic [TILE_BITS-1:0]             in_tile,
  input  logic [GROUP_ROWS*SLICE_BITS-1:0] in_slices,

  // TO LEAF STATIONS
  output logic [GROUP_ROWS-1:0]            out_valid,
  output logic                             out_last,
  output logic                             out_error,
  output logic [BEAT_BITS-1:0]             out_data,
  output logic [TILE_BITS-1:0]             out_tile,
  output logic [GROUP_ROWS*SLICE_BITS-1:0] out_slices
);

  logic station_clk;

  // VALID PER ROW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // BEAT, ONLY FOR THIS GROUP
  brc_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (in_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    out_last <= in_last;
    out_error <= in_error;
    out_data <= in_data;
    out_tile <= in_tile;
    out_slices <= in_slices;
  end

endmodule
