module reset_x_top_tb;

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

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  task automatic release_core_reset;
    core_rst_n = 1'b1;
  endtask

  task automatic release_ring_reset;
    ring_rst_n = 1'b1;
  endtask

  // PORTS
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [24:0]  scan_in = '0;
  logic [24:0]  scan_out;
  logic [15:0]  leaf_req_valid = '0;
  logic [511:0] leaf_req_tile = '0;
  logic [31:0]  leaf_req_slice = '0;
  logic [15:0]  leaf_ack_valid;
  logic [15:0]  leaf_ack_retry;
  logic [15:0]  leaf_credit = '0;
  logic [15:0]  leaf_rsp_valid;
  logic [15:0]  leaf_rsp_last;
  logic [511:0] leaf_rsp_data;
  logic [511:0] leaf_rsp_tile;
  logic [15:0]  leaf_rsp_error;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [4:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [4:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         ring_si = 1'b0;
  logic         ring_so;
  logic         ring_capture = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;

  brc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .leaf_req_valid (leaf_req_valid),
    .leaf_req_tile  (leaf_req_tile),
    .leaf_req_slice (leaf_req_slice),
    .leaf_ack_valid (leaf_ack_valid),
    .leaf_ack_retry (leaf_ack_retry),
    .leaf_credit    (leaf_credit),
    .leaf_rsp_valid (leaf_rsp_valid),
    .leaf_rsp_last  (leaf_rsp_last),
    .leaf_rsp_data  (leaf_rsp_data),
    .leaf_rsp_tile  (leaf_rsp_tile),
    .leaf_rsp_error (leaf_rsp_error),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_si        (ring_si),
    .ring_so        (ring_so),
    .ring_capture   (ring_capture),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update)
  );

  // CONTROL OUTPUTS
  // The two AXI handshakes the combiner drives, the accept or retry answer
  // and each beat's valid, last and error flags. Response data and tiles and
  // the AR address and ID are qualified by their valid and are left out, as
  // are ring_so and scan_out, which carry register contents.
  localparam int OUTPUTS = 7;
  wire [OUTPUTS-1:0] unknown = {$isunknown(axi_rready), $isunknown(axi_arvalid),
                                $isunknown(leaf_rsp_error), $isunknown(leaf_rsp_last),
                                $isunknown(leaf_rsp_valid), $isunknown(leaf_ack_retry),
                                $isunknown(leaf_ack_valid)};

  function automatic string output_name(input int index);
    case (index)
      0: return "leaf_ack_valid";
      1: return "leaf_ack_retry";
      2: return "leaf_rsp_valid";
      3: return "leaf_rsp_last";
      4: return "leaf_rsp_error";
      5: return "axi_arvalid";
      default: return "axi_rready";
    endcase
  endfunction

  `include "reset_x_check.svh"

endmodule
