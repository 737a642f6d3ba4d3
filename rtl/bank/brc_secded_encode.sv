// SEC-DED (72,64) check bits, Hsiao code.
module brc_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // HSIAO COLUMNS
  // Data bits 0 to 55 take the 56 weight-3 codes in increasing order, and bits 56 to 63
  // take 8'b0001_1111 rotated left by 0 to 7, so every row has 26 data bits.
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

  // CHECK BITS
  always_comb begin
    check = '0;
    for (int index = 0; index < 64; index++) begin
      check = check ^ ({8{data[index]}} & COLUMNS[8*index +: 8]);
    end
  end

endmodule
