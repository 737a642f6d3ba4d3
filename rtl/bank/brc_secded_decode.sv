// SEC-DED (72,64) check and single-bit correction, Hsiao code.
module brc_secded_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  // HSIAO COLUMNS
  // Must stay identical to the columns in brc_secded_encode.
  function automatic logic [511:0] hsiao_columns();
    int found;
    int ones;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      ones = 0;
      for (int position = 0; position < 8; position++) begin
        ones += value[position];
      end
      if (ones == 3) begin
        hsiao_columns[8*found +: 8] = 8'(value);
        found++;
      end
    end
    for (int rotation = 0; rotation < 8; rotation++) begin
      hsiao_columns[8*(56 + rotation) +: 8] = (8'h1F << rotation) | (8'h1F >> (8 - rotation));
    end
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();       // code of data bit i at [8*i+7:8*i]

  logic [7:0]  recomputed;
  logic [7:0]  syndrome;
  logic [63:0] data_error;
  logic        check_error;

  // SYNDROME
  brc_secded_encode u_encode (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // SINGLE ERROR LOCATION
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      data_error[index] = syndrome == COLUMNS[8*index +: 8];
    end
  end

  assign check_error = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);

  // CORRECTION AND FLAGS
  // Any nonzero syndrome that names no single bit is a double error or worse.
  assign corrected_data = data ^ data_error;
  assign corrected = (|data_error) | check_error;
  assign uncorrectable = (syndrome != 8'd0) && !corrected;

endmodule
