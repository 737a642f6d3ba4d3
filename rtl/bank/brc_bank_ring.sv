// Bank segment of the register ring, with its settings handshake and error counters.
module brc_bank_ring
  import brc_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_clk,
  input  logic       ring_core_rst_n,
  input  logic       scan_en,

  input  logic       ring_si,
  input  logic       ring_capture,
  input  logic       ring_shift,
  input  logic       ring_update,
  output logic       ring_so,

  output logic [7:0] window,
  output logic [1:0] inject_mode,
  output logic [5:0] inject_bit,

  input  logic       count_valid,
  input  logic       count_corrected,
  input  logic       count_uncorrectable
);

  localparam int SETTING_BITS = 16;
  localparam int COUNT_BITS = 8;
  localparam logic [SETTING_BITS-1:0] SETTING_DEFAULT = {6'd0, 2'd0, WINDOW_DEFAULT};

  function automatic logic [COUNT_BITS-1:0] gray_to_binary(input logic [COUNT_BITS-1:0] gray);
    gray_to_binary[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int index = COUNT_BITS - 2; index >= 0; index--) begin
      gray_to_binary[index] = gray_to_binary[index + 1] ^ gray[index];
    end
  endfunction

  // ring_clk
  logic                       shift_clk;
  logic                       update_clk;
  logic                       transfer_clk;
  logic [BANK_RING_CELLS-1:0] shift_stage;
  logic [BANK_RING_CELLS-1:0] captured;
  logic [SETTING_BITS-1:0]    update_stage;
  logic [SETTING_BITS-1:0]    transfer;
  logic                       pending;                      // an update waits to be sent
  logic                       request;
  logic                       acknowledge_synchronized;
  logic                       launch;
  logic [COUNT_BITS-1:0]      corrected_synchronized;
  logic [COUNT_BITS-1:0]      uncorrectable_synchronized;

  // core_clk
  logic                       setting_clk;
  logic                       request_synchronized;
  logic                       acknowledge;
  logic [SETTING_BITS-1:0]    setting;
  logic [COUNT_BITS-1:0]      corrected_gray;
  logic [COUNT_BITS-1:0]      uncorrectable_gray;

  // SHIFT STAGES
  // Each cell has a shift stage, and a setting also an update stage, as in a boundary-scan
  // register (JTAG Boundary-Scan Interface, section 2.2, Boundary-scan principle).
  assign captured = {gray_to_binary(uncorrectable_synchronized), gray_to_binary(corrected_synchronized), update_stage};

  brc_clock_gate u_shift_gate (
    .clk         (ring_clk),
    .enable      (ring_capture || ring_shift || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!ring_rst_n) begin
      shift_stage <= {{(2 * COUNT_BITS){1'b0}}, SETTING_DEFAULT};
    end else if (ring_capture) begin
      shift_stage <= captured;
    end else begin
      shift_stage <= {ring_si, shift_stage[BANK_RING_CELLS-1:1]};
    end
  end

  assign ring_so = shift_stage[0];

  // UPDATE STAGES
  brc_clock_gate u_update_gate (
    .clk         (ring_clk),
    .enable      (ring_update || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // A window below WINDOW_MIN is stored as WINDOW_MIN, since the fairness
  // bound does not hold for shorter windows. A capture reads the stored value.
  logic [7:0] window_written;

  assign window_written = (shift_stage[7:0] < WINDOW_MIN) ? WINDOW_MIN : shift_stage[7:0];

  always_ff @(posedge update_clk) begin
    if (!ring_rst_n) begin
      update_stage <= SETTING_DEFAULT;
    end else begin
      update_stage <= {shift_stage[SETTING_BITS-1:8], window_written};
    end
  end

  // SETTINGS HANDSHAKE, RING SIDE
  // The transfer register holds still while request and acknowledge differ, so the core
  // can take all 16 bits at once. An update during a transfer is sent when it ends.
  assign launch = pending && (request == acknowledge_synchronized);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= ring_update || (pending && !launch);
      request <= request ^ launch;
    end
  end

  brc_clock_gate u_transfer_gate (
    .clk         (ring_clk),
    .enable      (launch || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (!ring_rst_n) begin
      transfer <= SETTING_DEFAULT;
    end else begin
      transfer <= update_stage;
    end
  end

  brc_sync u_acknowledge_sync (
    .clk (ring_clk),
    .in  (acknowledge),
    .out (acknowledge_synchronized)
  );

  // SETTINGS HANDSHAKE, CORE SIDE
  // Reset only by ring_core_rst_n, so a functional core reset keeps the
  // programmed settings. The acknowledge follows the request in reset too, so
  // a reset leaves no transfer to take, whatever the request's phase: the
  // settings stay at their defaults until the next update's transfer.
  brc_sync u_request_sync (
    .clk (core_clk),
    .in  (request),
    .out (request_synchronized)
  );

  always_ff @(posedge core_clk) begin
    acknowledge <= request_synchronized;
  end

  brc_clock_gate u_setting_gate (
    .clk         (core_clk),
    .enable      ((request_synchronized != acknowledge) || !ring_core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!ring_core_rst_n) begin
      setting <= SETTING_DEFAULT;
    end else begin
      setting <= transfer;
    end
  end

  assign window = setting[7:0];
  assign inject_mode = setting[9:8];
  assign inject_bit = setting[15:10];

  // ERROR COUNTERS
  // count_corrected is already low for a beat that also had a double error.
  brc_gray_counter #(
    .WIDTH (COUNT_BITS)
  ) u_corrected_counter (
    .clk       (core_clk),
    .rst_n     (ring_core_rst_n),
    .increment (count_valid && count_corrected),
    .gray      (corrected_gray)
  );

  brc_gray_counter #(
    .WIDTH (COUNT_BITS)
  ) u_uncorrectable_counter (
    .clk       (core_clk),
    .rst_n     (ring_core_rst_n),
    .increment (count_valid && count_uncorrectable),
    .gray      (uncorrectable_gray)
  );

  for (genvar position = 0; position < COUNT_BITS; position++) begin : g_count_sync
    brc_sync u_corrected_sync (
      .clk (ring_clk),
      .in  (corrected_gray[position]),
      .out (corrected_synchronized[position])
    );

    brc_sync u_uncorrectable_sync (
      .clk (ring_clk),
      .in  (uncorrectable_gray[position]),
      .out (uncorrectable_synchronized[position])
    );
  end

endmodule
