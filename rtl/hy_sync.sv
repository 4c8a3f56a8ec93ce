// Two-flop synchronizer
module hy_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= async_in;
    second_q <= first_q;
  end

  assign sync_out = second_q;

endmodule
