// AXI4 read port shared by the four banks.
module brc_axi_read_port
  import brc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // BANK FETCH REQUESTS
  input  logic [BANKS-1:0]                     fetch_valid,
  input  logic [BANKS-1:0][BANK_TILE_BITS-1:0] fetch_tile,
  input  logic [BANKS-1:0][2:0]                fetch_slot,
  output logic [BANKS-1:0]                     fetch_ready,

  // AXI READ ADDRESS
  output logic                                 axi_arvalid,
  input  logic                                 axi_arready,
  output logic [4:0]                           axi_arid,
  output logic [39:0]                          axi_araddr,
  output logic [7:0]                           axi_arlen,
  output logic [2:0]                           axi_arsize,
  output logic [1:0]                           axi_arburst,

  // AXI READ DATA
  input  logic                                 axi_rvalid,
  output logic                                 axi_rready,
  input  logic [4:0]                           axi_rid,
  input  logic [BEAT_BITS-1:0]                 axi_rdata,
  input  logic [1:0]                           axi_rresp,
  input  logic                                 axi_rlast,

  // FILL BUS
  output logic [BANKS-1:0]                     fill_valid,
  output logic [2:0]                           fill_slot,
  output logic [BEAT_BITS-1:0]                 fill_data,
  output logic                                 fill_error
);

  logic [1:0]                pointer;
  logic [BANKS-1:0]          chosen;
  logic [1:0]                chosen_bank;
  logic                      load;
  logic [BANK_TILE_BITS-1:0] chosen_tile;
  logic [2:0]                chosen_slot;
  logic [1:0]                address_bank;
  logic [BANK_TILE_BITS-1:0] address_tile;
  logic                      address_clk;
  logic                      beat_handshake;
  logic                      beat_taken;
  logic [BANKS*STAGING_SLOTS-1:0] outstanding;
  logic                      data_clk;

  // AR ARBITER
  always_comb begin
    logic [1:0] bank;
    chosen = '0;
    chosen_bank = '0;
    for (int k = 0; k < BANKS; k++) begin
      bank = pointer + 2'(k);
      if (chosen == '0 && fetch_valid[bank]) begin
        chosen[bank] = 1'b1;
        chosen_bank = bank;
      end
    end
  end

  always_comb begin
    chosen_tile = '0;
    chosen_slot = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (chosen[b]) begin
        chosen_tile = chosen_tile | fetch_tile[b];
        chosen_slot = chosen_slot | fetch_slot[b];
      end
    end
  end

  assign load = ~axi_arvalid | axi_arready;
  assign fetch_ready = load ? chosen : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (load && fetch_valid != '0) begin
      pointer <= chosen_bank + 1'b1;
    end
  end

  // AR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (load) begin
      axi_arvalid <= fetch_valid != '0;
    end
  end

  brc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (load && fetch_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_bank <= chosen_bank;
    address_tile <= chosen_tile;
    axi_arid[2:0] <= chosen_slot;
  end

  assign axi_arid[4:3] = address_bank;
  assign axi_araddr = {address_tile, address_bank, 8'h00};

  // one INCR burst of 16 beats of 16 bytes per tile
  assign axi_arlen = 8'(BEATS - 1);
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;

  // R INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
    end
  end

  // OUTSTANDING READS
  // An ID is outstanding from its AR handshake to its last beat. A beat with
  // any other ID names no read and is dropped before it reaches a bank.
  // Only fill_valid looks the ID up. Clearing a bit that is already clear
  // changes nothing, so the clear and the data register's clock gate take
  // the handshake alone, and axi_rid reaches them through no lookup.
  assign beat_handshake = axi_rvalid & axi_rready;
  assign beat_taken = beat_handshake & outstanding[axi_rid];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      if (beat_handshake && axi_rlast) begin
        outstanding[axi_rid] <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        outstanding[axi_arid] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fill_valid[b] <= beat_taken & (axi_rid[4:3] == 2'(b));
      end
    end
  end

  // The fill bus's slot, data and error load on every beat, dropped ones
  // too. A bank reads them only in a cycle with its fill_valid bit set.
  brc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_handshake),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_slot <= axi_rid[2:0];
    fill_data <= axi_rdata;
    fill_error <= axi_rresp != 2'b00;
  end

endmodule
