// Rename stage
module hy_rename
  import hy_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(W + 1)
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             rd_advance,
  input  logic [COUNT_BITS-1:0]            rd_count,
  input  arch_uop_t [W-1:0]                rd_uop,
  input  logic [W-1:0][TAG_BITS-1:0]       rd_new_tag,
  input  logic [W-1:0]                     rd_elim,
  input  logic [W-1:0]                     rd_last,
  input  logic [W-1:0][2:0][W-1:0]         rd_src_sel,
  input  logic [W-1:0][W-1:0]              rd_old_sel,
  input  logic [W-1:0]                     rd_ckpt,
  input  logic [CKPT_IDX_BITS-1:0]         rd_ckpt_idx,
  input  logic [W-1:0][LOG_PTR_BITS-1:0]   rd_log_pos,
  input  logic [MAP_BITS-1:0]              map_q,
  output logic                             rn_valid,
  output logic [COUNT_BITS-1:0]            rn_count,
  output logic [W-1:0]                     rn_dst_valid,
  output logic [W-1:0][1:0]                rn_dst_cls,
  output logic [W-1:0][4:0]                rn_dst_arch,
  output logic [W-1:0]                     rn_wr_en,
  output logic [W-1:0][TAG_BITS-1:0]       rn_wr_tag,
  output logic [W-1:0]                     inc_int,
  output logic [W-1:0]                     inc_vec,
  output logic [W-1:0]                     rn_lane_valid,
  output logic [W-1:0]                     rn_elim,
  output logic [W-1:0]                     rn_ckpt,
  output uop_t [W-1:0]                     rn_uop
);

  logic                           gclk;
  logic                           rn_valid_q;
  arch_uop_t [W-1:0]              uop_q;
  logic [W-1:0][TAG_BITS-1:0]     new_tag_q;
  logic [W-1:0]                   elim_q;
  logic [W-1:0]                   last_q;
  logic [W-1:0][2:0][W-1:0]       src_sel_q;
  logic [W-1:0][W-1:0]            old_sel_q;
  logic [W-1:0]                   ckpt_q;
  logic [CKPT_IDX_BITS-1:0]       ckpt_idx_q;
  logic [W-1:0][LOG_PTR_BITS-1:0] log_pos_q;
  logic [COUNT_BITS-1:0]          count_q;
  logic [W-1:0][2:0][10:0]        src_field;
  logic [W-1:0][2:0][TAG_BITS-1:0] src_map;
  logic [W-1:0][TAG_BITS-1:0]     old_map;
  logic [W-1:0][2:0][TAG_BITS-1:0] src_tag;
  logic [W-1:0][TAG_BITS-1:0]     old_tag;

  // Take the group from rename prepare
  hy_clock_gate u_gate (
    .clk(clk),
    .enable(rd_advance),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  always_ff @(posedge gclk) begin
    uop_q <= rd_uop;
    new_tag_q <= rd_new_tag;
    elim_q <= rd_elim;
    last_q <= rd_last;
    src_sel_q <= rd_src_sel;
    old_sel_q <= rd_old_sel;
    ckpt_q <= rd_ckpt;
    ckpt_idx_q <= rd_ckpt_idx;
    log_pos_q <= rd_log_pos;
    count_q <= rd_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rn_valid_q <= 1'b0;
    end else begin
      rn_valid_q <= rd_advance;
    end
  end

  assign rn_valid = rn_valid_q;
  assign rn_count = count_q;

  // Expose the destinations
  always_comb begin
    for (int i = 0; i < W; i++) begin
      rn_lane_valid[i] = rn_valid_q && uop_q[i].valid;
      rn_dst_cls[i] = uop_q[i].uop.dst_cls;
      rn_dst_arch[i] = uop_q[i].uop.dst_tag[4:0];
      rn_dst_valid[i] = rn_lane_valid[i] && rn_dst_cls[i] != CLS_NONE;
      rn_wr_en[i] = rn_valid_q && last_q[i];
      rn_wr_tag[i] = new_tag_q[i];
      rn_elim[i] = elim_q[i];
      rn_ckpt[i] = ckpt_q[i];
      inc_int[i] = rn_valid_q && elim_q[i] && rn_dst_cls[i] == CLS_INT;
      inc_vec[i] = rn_valid_q && elim_q[i] && rn_dst_cls[i] == CLS_VEC;
    end
  end

  // Read the map for every operand and old destination
  for (genvar i = 0; i < W; i++) begin : g_lane
    assign src_field[i][0] = uop_q[i].uop.src0;
    assign src_field[i][1] = uop_q[i].uop.src1;
    assign src_field[i][2] = uop_q[i].uop.src2;

    for (genvar s = 0; s < 3; s++) begin : g_src
      hy_rename_map_read u_src (
        .map(map_q),
        .cls(src_field[i][s][10:9]),
        .arch(src_field[i][s][4:0]),
        .tag(src_map[i][s])
      );
    end

    hy_rename_map_read u_old (
      .map(map_q),
      .cls(rn_dst_cls[i]),
      .arch(rn_dst_arch[i]),
      .tag(old_map[i])
    );
  end

  // Select the map or an older lane's new tag
  always_comb begin
    for (int i = 0; i < W; i++) begin
      for (int s = 0; s < 3; s++) begin
        src_tag[i][s] = |src_sel_q[i][s] ? '0 : src_map[i][s];
        for (int j = 0; j < W; j++) begin
          src_tag[i][s] = src_tag[i][s] | (src_sel_q[i][s][j] ? new_tag_q[j] : '0);
        end
      end
      old_tag[i] = |old_sel_q[i] ? '0 : old_map[i];
      for (int j = 0; j < W; j++) begin
        old_tag[i] = old_tag[i] | (old_sel_q[i][j] ? new_tag_q[j] : '0);
      end
    end
  end

  // Form the renamed micro-ops
  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic has_dst;
      logic [2:0][10:0] renamed;
      has_dst = rn_dst_cls[i] != CLS_NONE;
      for (int s = 0; s < 3; s++) begin
        if (!uop_q[i].src_reg[s]) begin
          renamed[s] = src_field[i][s];
        end else if (src_field[i][s][10:9] == CLS_NONE) begin
          renamed[s] = '0;
        end else begin
          renamed[s] = {src_field[i][s][10:9], src_tag[i][s]};
        end
      end
      rn_uop[i] = uop_q[i].uop;
      rn_uop[i].src0 = renamed[0];
      rn_uop[i].src1 = renamed[1];
      rn_uop[i].src2 = renamed[2];
      rn_uop[i].dst_tag = has_dst ? new_tag_q[i] : '0;
      rn_uop[i].old_tag = has_dst ? old_tag[i] : '0;
      rn_uop[i].ckpt_valid = ckpt_q[i];
      rn_uop[i].ckpt_idx = ckpt_q[i] ? ckpt_idx_q : '0;
      rn_uop[i].log_pos = log_pos_q[i];
      if (elim_q[i]) begin
        rn_uop[i].func = {F_MOVE, 5'b0, rn_dst_cls[i] == CLS_VEC};
      end
    end
  end

endmodule
