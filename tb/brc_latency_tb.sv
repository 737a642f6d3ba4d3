module brc_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 16;
  localparam int NONE = -1000000;
  localparam int ANSWER_BOUND = 8;
  localparam int CREDIT_TO_READ_BOUND = 5;
  localparam int READ_TO_BEAT_BOUND = 7;

  // CLOCKS AND RESETS
  real  core_period_ns = 0.943;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // PORTS
  logic [15:0]  leaf_req_valid = '0;
  logic [511:0] leaf_req_tile = '0;
  logic [31:0]  leaf_req_slice = '0;
  logic [15:0]  leaf_credit = '0;
  logic [15:0]  leaf_ack_valid;
  logic [15:0]  leaf_ack_retry;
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
  logic         ring_so;
  logic [24:0]  scan_out;

  brc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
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
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_si        (1'b0),
    .ring_so        (ring_so),
    .ring_capture   (1'b0),
    .ring_shift     (1'b0),
    .ring_update    (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (25'd0),
    .scan_out       (scan_out)
  );

  // OBSERVED EVENTS
  int cycle = 0;
  int errors = 0;
  int first_read = NONE;
  int first_beat [ROWS];
  int reads_done = 0;
  int worst_to_read = 0;
  int worst_to_beat = 0;
  int worst_accept = 0;
  int worst_retry = 0;
  int accepts = 0;
  int retries = 0;
  int presented [ROWS][$];
  bit staging_read;

  assign staging_read = dut.u_bank3.u_staging.read_valid;

  always @(posedge core_clk) begin
    if (staging_read && first_read == NONE) first_read = cycle;
    for (int row = 0; row < ROWS; row++) begin
      if (leaf_rsp_valid[row] && first_beat[row] == NONE) first_beat[row] = cycle;
    end
    if (core_rst_n) check_answers();
    cycle = cycle + 1;
  end

  // Request at the leaf to its accept or retry at the same leaf, answers in request order.
  function automatic void check_answers();
    int latency;
    for (int row = 0; row < ROWS; row++) begin
      if (leaf_ack_valid[row]) begin
        if (presented[row].size() == 0) begin
          $display("ERROR row %0d: answer in cycle %0d with no request", row, cycle);
          errors = errors + 1;
        end else begin
          latency = cycle - presented[row].pop_front();
          if (leaf_ack_retry[row]) begin
            retries = retries + 1;
            if (latency > worst_retry) worst_retry = latency;
          end else begin
            accepts = accepts + 1;
            if (latency > worst_accept) worst_accept = latency;
          end
          if (latency > ANSWER_BOUND) begin
            $display("ERROR row %0d: answer %0d cycles after the request, bound %0d", row, latency, ANSWER_BOUND);
            errors = errors + 1;
          end
        end
      end
      if (presented[row].size() > 0 && cycle - presented[row][0] > ANSWER_BOUND) begin
        $display("ERROR row %0d: request of cycle %0d not answered within %0d cycles", row, presented[row][0], ANSWER_BOUND);
        errors = errors + 1;
        void'(presented[row].pop_front());
      end
      if (leaf_req_valid[row]) presented[row].push_back(cycle);
    end
  endfunction

  // FABRIC, one read at a time, 8 cycles after AR
  logic [4:0]  read_id;
  logic [31:0] read_tile;
  int          read_beat = -1;
  int          read_start;

  always @(posedge core_clk) begin
    axi_arready <= core_rst_n;
    if (!core_rst_n) begin
      read_beat = -1;
      axi_rvalid <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready && read_beat < 0) begin
        read_id = axi_arid;
        read_tile = axi_araddr[39:8];
        read_beat = 0;
        read_start = cycle + 8;
      end
      if (read_beat >= 0 && cycle >= read_start) begin
        axi_rvalid <= 1'b1;
        axi_rid <= read_id;
        axi_rdata <= {4{read_tile ^ 32'(read_beat)}};
        axi_rresp <= 2'd0;
        axi_rlast <= (read_beat == 15);
        read_beat = read_beat + 1;
        if (read_beat == 16) begin
          read_beat = -1;
          reads_done = reads_done + 1;
        end
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
    end
  end

  // LEAF DRIVERS, changed at the falling edge
  // The tile is presented twice in a row: the first request allocates and the second is
  // retried, because the row already waits on the tile.
  task automatic request(input int row, input logic [31:0] tile);
    int accepted_before;
    int retried_before;
    accepted_before = accepts;
    retried_before = retries;
    @(negedge core_clk);
    leaf_req_valid[row] = 1'b1;
    leaf_req_tile[32*row +: 32] = tile;
    repeat (2) @(negedge core_clk);
    leaf_req_valid[row] = 1'b0;
    repeat (ANSWER_BOUND + 1) @(negedge core_clk);
    if (accepts != accepted_before + 1 || retries != retried_before + 1) begin
      $display("ERROR row %0d: tile %h presented twice got %0d accepts and %0d retries, expected one of each",
               row, tile, accepts - accepted_before, retries - retried_before);
      errors = errors + 1;
    end
  endtask

  task automatic wait_reads(input int count);
    int limit;
    limit = cycle + 2000;
    while (reads_done < count && cycle < limit) @(negedge core_clk);
    repeat (60) @(negedge core_clk);
  endtask

  // Credit at the leaf, first staging read of u_bank3, first beat at the leaf.
  task automatic probe(input int row, inout int reads);
    int credit;
    int to_read;
    int to_beat;

    request(row, {20'h4c0de, 8'(row), 2'd0, 2'd3});
    reads = reads + 1;
    wait_reads(reads);
    request(row, {20'h4c0df, 8'(row), 2'd0, 2'd3});
    reads = reads + 1;
    wait_reads(reads);

    @(negedge core_clk);
    first_read = NONE;
    first_beat[row] = NONE;
    credit = cycle;
    leaf_credit[row] = 1'b1;
    @(negedge core_clk);
    leaf_credit[row] = 1'b0;
    repeat (40) @(negedge core_clk);

    if (first_read == NONE || first_beat[row] == NONE) begin
      $display("ERROR row %0d: no staging read or beat after the credit of cycle %0d", row, credit);
      errors = errors + 1;
      return;
    end
    to_read = first_read - credit;
    to_beat = first_beat[row] - first_read;
    $display("row %0d: credit to staging read %0d cycles, staging read to first beat %0d cycles", row, to_read, to_beat);
    if (to_read > CREDIT_TO_READ_BOUND) begin
      $display("ERROR row %0d: credit to staging read %0d cycles, bound %0d", row, to_read, CREDIT_TO_READ_BOUND);
      errors = errors + 1;
    end
    if (to_beat > READ_TO_BEAT_BOUND) begin
      $display("ERROR row %0d: staging read to first beat %0d cycles, bound %0d", row, to_beat, READ_TO_BEAT_BOUND);
      errors = errors + 1;
    end
    if (to_read > worst_to_read) worst_to_read = to_read;
    if (to_beat > worst_to_beat) worst_to_beat = to_beat;
  endtask

  initial begin
    int reads;
    if ($value$plusargs("period_ns=%f", core_period_ns) == 0) core_period_ns = 0.943;
    for (int row = 0; row < ROWS; row++) first_beat[row] = NONE;

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #3.7;
        forever #5.0 ring_clk = ~ring_clk;
      end
      begin
        #(200000.0 * core_period_ns);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);

    // Each probe row has taken its credit with the first tile, so the second waits staged.
    reads = 0;
    probe(0, reads);
    probe(15, reads);
    probe(7, reads);

    if (accepts == 0 || retries == 0) begin
      $display("ERROR no accept or no retry was measured");
      errors = errors + 1;
    end
    $display("request to accept %0d cycles, request to retry %0d cycles, worst of %0d accepts and %0d retries at u_bank3",
             worst_accept, worst_retry, accepts, retries);
    $display("FIGURE accept_cycles %0d", worst_accept);
    $display("FIGURE retry_cycles %0d", worst_retry);
    $display("FIGURE credit_to_read_cycles %0d", worst_to_read);
    $display("FIGURE read_to_beat_cycles %0d", worst_to_beat);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

endmodule
