// Fetch input stage
module hy_fetch_in
  import hy_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_next,
  input  logic                     scan_en,
  input  logic                     squash,
  input  logic                     bist_active,
  input  logic                     fe_valid,
  input  logic [FE_GROUP_BITS-1:0] fe_group,
  output logic                     fe_ready,
  input  logic                     queue_room,
  input  logic                     group_written,
  output logic                     group_valid,
  output logic [FE_GROUP_BITS-1:0] group
);

  logic accept;
  logic group_clk;

  assign accept = fe_valid && fe_ready;

  // Ready for the next cycle. Take the coming reset from the synchronizer's first stage, so that
  // fe_ready is already low in the first cycle of a reset.
  always_ff @(posedge clk) begin
    if (rst)
      fe_ready <= 1'b0;
    else
      fe_ready <= !rst_next && !bist_active && queue_room;
  end

  // Group valid
  always_ff @(posedge clk) begin
    if (rst || squash)
      group_valid <= 1'b0;
    else if (accept)
      group_valid <= 1'b1;
    else if (group_written)
      group_valid <= 1'b0;
  end

  // A new group never overwrites one that is still waiting
  assert property (@(posedge clk) disable iff (rst) accept |-> (!group_valid || group_written));

  // Group data
  hy_clock_gate u_group_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    group <= fe_group;
  end

endmodule
