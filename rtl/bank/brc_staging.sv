// Staging buffer for eight tiles, with SEC-DED over each 64-bit half of a beat.
module brc_staging
  import brc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fill_valid,
  input  logic [2:0]           fill_slot,
  input  logic [BEAT_BITS-1:0] fill_data,
  input  logic                 fill_error,
  output logic                 staged_valid,
  output logic [2:0]           staged_slot,

  input  logic [1:0]           inject_mode,
  input  logic [5:0]           inject_bit,

  input  logic                 read_valid,
  input  logic [2:0]           read_slot,
  input  logic [3:0]           read_beat,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 beat_error,
  output logic                 beat_corrected,
  output logic                 beat_uncorrectable
);

  localparam int ROWS_STORED = STAGING_SLOTS * BEATS;
  localparam int CHECK_BITS = 17;                          // 8 per half and the AXI error bit

  logic                    write_valid;
  logic [2:0]              write_slot;
  logic [BEAT_BITS-1:0]    write_data;
  logic                    write_error;
  logic [3:0]              beat_count [STAGING_SLOTS];
  logic [3:0]              write_beat;
  logic [3:0]              fill_beat;
  logic [6:0]              write_address;
  logic [63:0]             inject_low;
  logic [63:0]             inject_high;
  logic [7:0]              check_low;
  logic [7:0]              check_high;
  logic [CHECK_BITS-1:0]   write_check;
  logic [ROWS_STORED-1:0]  row_write;
  logic [CHECK_BITS-1:0]   check_array [ROWS_STORED];

  logic [6:0]              read_address;
  logic                    read_clk;
  logic [CHECK_BITS-1:0]   stored_check;
  logic                    stored_valid;
  logic [63:0]             stored_low;
  logic [63:0]             stored_high;
  logic [63:0]             decoded_low;
  logic [63:0]             decoded_high;
  logic                    corrected_low;
  logic                    corrected_high;
  logic                    uncorrectable_low;
  logic                    uncorrectable_high;
  logic                    decode_clk;

  assign fill_beat = beat_count[fill_slot];

  // BEAT COUNTERS
  // The 16th beat of a slot wraps its counter to 0, ready for the next tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < STAGING_SLOTS; slot++) begin
        beat_count[slot] <= '0;
      end
    end else if (fill_valid) begin
      beat_count[fill_slot] <= fill_beat + 4'd1;
    end
  end

  // FILL REGISTER
  // The R beat is registered on entry because it arrives from the far end of the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= fill_slot;
    write_beat <= fill_beat;
    write_data <= fill_data;
    write_error <= fill_error;
  end

  assign write_address = {write_slot, write_beat};

  // STAGED TILE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= write_valid && (write_beat == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    staged_slot <= write_slot;
  end

  // ERROR INJECTION
  always_comb begin
    inject_low = '0;
    inject_high = '0;
    case (inject_mode)
      2'd1: begin
        inject_low[inject_bit] = 1'b1;
      end
      2'd2: begin
        inject_low[inject_bit] = 1'b1;
        inject_low[inject_bit + 6'd1] = 1'b1;
      end
      2'd3: begin
        inject_high[inject_bit] = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ENCODE
  brc_secded_encode u_encode_low (
    .data  (write_data[63:0]),
    .check (check_low)
  );

  brc_secded_encode u_encode_high (
    .data  (write_data[127:64]),
    .check (check_high)
  );

  assign write_check = {write_error, check_high, check_low};

  // STAGING SRAMS
  assign read_address = {read_slot, read_beat};

  brc_sram_128x64 u_data_low (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (stored_low),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[63:0] ^ inject_low),
    .write_mask    ({64{1'b1}})
  );

  brc_sram_128x64 u_data_high (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (stored_high),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[127:64] ^ inject_high),
    .write_mask    ({64{1'b1}})
  );

  // CHECK BIT ARRAY
  // One clock gate per row replaces the hold multiplexer of each of its 17 flops.
  assign row_write = ROWS_STORED'(write_valid) << write_address;

  for (genvar row = 0; row < ROWS_STORED; row++) begin : g_check_row
    logic                  row_clk;
    logic [CHECK_BITS-1:0] row_check;

    brc_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write[row] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_check <= write_check;
    end

    assign check_array[row] = row_check;
  end

  // CHECK BIT READ
  // Registered at the same edge as the SRAM read address, so both arrive in the decode cycle.
  brc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    stored_check <= check_array[read_address];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= read_valid;
    end
  end

  // DECODE
  brc_secded_decode u_decode_low (
    .data           (stored_low),
    .check          (stored_check[7:0]),
    .corrected_data (decoded_low),
    .corrected      (corrected_low),
    .uncorrectable  (uncorrectable_low)
  );

  brc_secded_decode u_decode_high (
    .data           (stored_high),
    .check          (stored_check[15:8]),
    .corrected_data (decoded_high),
    .corrected      (corrected_high),
    .uncorrectable  (uncorrectable_high)
  );

  // DECODE REGISTER
  brc_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (stored_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    beat_data <= {decoded_high, decoded_low};
    beat_error <= stored_check[16] || uncorrectable_low || uncorrectable_high;
    beat_corrected <= (corrected_low || corrected_high) && !(uncorrectable_low || uncorrectable_high);
    beat_uncorrectable <= uncorrectable_low || uncorrectable_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stored_valid;
    end
  end

endmodule
