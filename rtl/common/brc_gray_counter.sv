// Counter held in Gray code so that its bits can cross clock domains one by one.
module brc_gray_counter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  // GRAY TO BINARY
  always_comb begin
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int index = WIDTH - 2; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
  end

  assign binary_next = binary + WIDTH'(1);

  // COUNTER REGISTER
  // The flops hold the Gray code itself, because each bit is synchronized on its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gray <= '0;
    end else if (increment) begin
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
