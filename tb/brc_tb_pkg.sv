package brc_tb_pkg;

  // TILE FIELDS
  function automatic logic [31:0] make_tile(input logic [22:0] tag, input logic [6:0] set, input logic [1:0] bank);
    return {tag, set, bank};
  endfunction

  function automatic int bank_of(input logic [31:0] tile);
    return int'(tile[1:0]);
  endfunction

  function automatic int set_of(input logic [31:0] tile);
    return int'(tile[8:2]);
  endfunction

  // FABRIC DATA
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // The fabric returns data that depends only on the address and the beat, so a beat
  // delivered from the wrong tile, beat or slice never matches by chance.
  function automatic logic [127:0] beat_data(input logic [31:0] tile, input int beat);
    logic [127:0] data;
    for (int slice = 0; slice < 4; slice++) begin
      data[32*slice +: 32] = mix32(mix32(tile) ^ {20'h5a5a5, 4'(beat), 6'd0, 2'(slice)});
    end
    return data;
  endfunction

  // RING LAYOUT
  localparam int RING_CELLS = 136;
  localparam int AXI_ERRORS_BASE = 128;
  localparam int BANK_BASE [4] = '{96, 64, 32, 0};

  function automatic int bank_base(input int bank);
    return BANK_BASE[bank];
  endfunction

  // FIELDS OF A BANK
  localparam int WINDOW_FIELD = 0;
  localparam int INJECT_MODE_FIELD = 8;
  localparam int INJECT_BIT_FIELD = 10;
  localparam int CORRECTED_FIELD = 16;
  localparam int UNCORRECTABLE_FIELD = 24;

  // An update stores a window below WINDOW_MIN as WINDOW_MIN.
  localparam int WINDOW_MIN = 6;

  function automatic logic [7:0] stored_window(input logic [7:0] written);
    return (written < 8'(WINDOW_MIN)) ? 8'(WINDOW_MIN) : written;
  endfunction

endpackage
