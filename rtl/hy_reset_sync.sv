// Reset synchronizer
module hy_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= reset_n_pin;
    second_q <= first_q;
  end

  assign reset = ~second_q;

endmodule
