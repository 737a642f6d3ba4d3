// Two-flop synchronizer for one level signal.
module brc_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= in;
    second_stage <= first_stage;
  end

  assign out = second_stage;

endmodule
