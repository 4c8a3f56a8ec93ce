// Decode front end
module hy_frontend
  import hy_pkg::*;
  import hy_frontend_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     fe_valid,
  input  logic [FE_GROUP_BITS-1:0] fe_group,
  output logic                     fe_ready,
  output logic                     cp_valid,
  output arch_uop_t [W-1:0]        cp_uops,
  input  logic                     rd_ready,
  input  logic                     fe_squash,
  input  logic                     cfg_fusion_en,
  input  logic                     bist_active,
  output logic                     frontend_idle
);

  logic advance;

  assign advance = !cp_valid || rd_ready;

  // IN
  logic                     queue_room;
  logic                     group_written;
  logic                     in_valid;
  logic [FE_GROUP_BITS-1:0] in_group;

  hy_fetch_in u_fetch_in (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .squash(fe_squash),
    .bist_active(bist_active),
    .fe_valid(fe_valid),
    .fe_group(fe_group),
    .fe_ready(fe_ready),
    .queue_room(queue_room),
    .group_written(group_written),
    .group_valid(in_valid),
    .group(in_group)
  );

  // IQ
  iq_entry_t    iq_lane [W];
  logic [W-1:0] iq_lane_valid;
  logic         queue_empty;

  hy_iq u_iq (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .squash(fe_squash),
    .group_valid(in_valid),
    .group(in_group),
    .group_written(group_written),
    .queue_room(queue_room),
    .advance(advance),
    .bist_active(bist_active),
    .lane(iq_lane),
    .lane_valid(iq_lane_valid),
    .empty(queue_empty)
  );

  // DE
  logic         de_valid;
  logic [W-1:0] de_lane_valid;
  de_lane_t     de_lane [W];

  always_ff @(posedge clk) begin
    if (rst || fe_squash) begin
      de_valid <= 1'b0;
      de_lane_valid <= '0;
    end else if (advance) begin
      de_valid <= iq_lane_valid[0];
      de_lane_valid <= iq_lane_valid;
    end
  end

  for (genvar l = 0; l < W; l++) begin : g_decode
    template_t decoded_uop;
    crack_t    decoded_crack;
    de_lane_t  decoded;
    de_lane_t  decoded_q;
    logic      lane_clk;

    hy_decode u_decode (
      .instr(iq_lane[l].instr),
      .fault(iq_lane[l].fault),
      .taken(iq_lane[l].taken),
      .meta(iq_lane[l].meta),
      .form(iq_lane[l].form),
      .count(iq_lane[l].count),
      .uop(decoded_uop),
      .crack(decoded_crack)
    );

    assign decoded.uop = decoded_uop;
    assign decoded.crack = decoded_crack;
    assign decoded.fetch_tag = iq_lane[l].fetch_tag;
    assign decoded.slot = iq_lane[l].slot;
    assign decoded.group = iq_lane[l].group;

    hy_clock_gate u_lane_gate (
      .clk(clk),
      .enable(advance && iq_lane_valid[l]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      decoded_q <= decoded;
    end

    assign de_lane[l] = decoded_q;
  end

  // Start lane of each instruction before fusion, in log depth
  localparam int LEVELS = $clog2(W);

  logic [START_BITS-1:0] lane_sum [LEVELS+1][W];
  logic [START_BITS-1:0] de_start [1:W];
  logic                  start_clk;

  always_comb begin
    for (int l = 0; l < W; l++)
      lane_sum[0][l] = iq_lane_valid[l] ? START_BITS'(iq_lane[l].count) : '0;
    for (int d = 0; d < LEVELS; d++)
      for (int l = 0; l < W; l++)
        lane_sum[d+1][l] = (l >= (1 << d)) ? lane_sum[d][l] + lane_sum[d][l - (1 << d)] : lane_sum[d][l];
  end

  hy_clock_gate u_start_gate (
    .clk(clk),
    .enable(advance && iq_lane_valid[0]),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  for (genvar i = 1; i <= W; i++) begin : g_start
    logic [START_BITS-1:0] start_q;

    always_ff @(posedge start_clk) begin
      start_q <= lane_sum[LEVELS][i-1];
    end

    assign de_start[i] = start_q;
  end

  // FU
  fu_lane_t     fused_lane [W];
  logic [W-1:0] killed;

  hy_fuse u_fuse (
    .lane(de_lane),
    .lane_valid(de_lane_valid),
    .fusion_enable(cfg_fusion_en),
    .fused_lane(fused_lane),
    .killed(killed)
  );

  // FU placement and CP
  logic placed_valid;

  hy_compact u_compact (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .squash(fe_squash),
    .advance(advance),
    .group_valid(de_valid),
    .lane(fused_lane),
    .lane_valid(de_lane_valid),
    .killed(killed),
    .start(de_start),
    .placed_valid(placed_valid),
    .cp_valid(cp_valid),
    .cp_uops(cp_uops)
  );

  assign frontend_idle = !in_valid && queue_empty && !iq_lane_valid[0] && !de_valid && !placed_valid && !cp_valid;

endmodule
