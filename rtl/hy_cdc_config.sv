// Configuration crossing
module hy_cdc_config #(
  parameter int WIDTH = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '1
) (
  input  logic             rp_clk,
  input  logic             rp_reset,
  input  logic [WIDTH-1:0] rp_value,
  input  logic             clk,
  input  logic             reset,
  output logic [WIDTH-1:0] value
);

  logic             valid_q;
  logic             acknowledged_q;
  logic             fresh_q;
  logic [WIDTH-1:0] hold_q;
  logic             acknowledge;
  logic             valid_sync;
  logic             fresh_sync;
  logic [WIDTH-1:0] value_q;

  // Offer held data to the core domain
  // The data changes only after the acknowledge has fallen, so the core never samples it while it moves.
  always_ff @(posedge rp_clk) begin
    if (rp_reset) begin
      valid_q <= 1'b0;
      acknowledged_q <= 1'b0;
    end else if (!valid_q) begin
      if (!acknowledge) begin
        valid_q <= 1'b1;
        acknowledged_q <= 1'b0;
      end
    end else if (!acknowledged_q) begin
      acknowledged_q <= acknowledge;
    end else if (rp_value != hold_q) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge rp_clk) begin
    if (!rp_reset && !valid_q && !acknowledge) begin
      hold_q <= rp_value;
    end
  end

  // Mark the time from a register port reset to the first acknowledged value
  always_ff @(posedge rp_clk) begin
    if (rp_reset) begin
      fresh_q <= 1'b1;
    end else if (acknowledged_q) begin
      fresh_q <= 1'b0;
    end
  end

  hy_sync u_sync_valid (
    .clk(clk),
    .async_in(valid_q),
    .sync_out(valid_sync)
  );

  hy_sync u_sync_fresh (
    .clk(clk),
    .async_in(fresh_q),
    .sync_out(fresh_sync)
  );

  hy_sync u_sync_acknowledge (
    .clk(rp_clk),
    .async_in(valid_sync),
    .sync_out(acknowledge)
  );

  // Sample the held data while it is valid
  // A core reset loads the reset value only until the first value after a register port reset is taken. Later the
  // valid is low only while a change is on its way, and the copy must keep the old value until the new one arrives.
  always_ff @(posedge clk) begin
    if (valid_sync) begin
      value_q <= hold_q;
    end else if (reset && fresh_sync) begin
      value_q <= RESET_VALUE;
    end
  end

  assign value = value_q;

endmodule
