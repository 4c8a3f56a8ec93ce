// Fetch input stage
module hy_fetch_in
  import hy_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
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
  logic ready_q;
  logic group_clk;

  assign accept = fe_valid && fe_ready;

  // Ready for the next cycle
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= !bist_active && queue_room;
  end

  // Mask the ready register with the reset, so that fe_ready is low from the first cycle of a reset.
  // Only the synchronizer's first stage knows of a reset one cycle earlier, and it may be metastable.
  assign fe_ready = ready_q && !rst;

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
  assert property (@(posedge clk) disable iff (rst !== 1'b0) accept |-> (!group_valid || group_written));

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
