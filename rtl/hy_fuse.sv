// Adjacent-pair fusion
module hy_fuse
  import hy_pkg::*;
  import hy_frontend_pkg::*;
(
  input  de_lane_t     lane [W],
  input  logic [W-1:0] lane_valid,
  input  logic         fusion_enable,
  output fu_lane_t     fused_lane [W],
  output logic [W-1:0] killed
);

  // Detect and merge each pair (i, i + 1)
  logic [W-2:0] pair_match;
  template_t    merged [W-1];

  for (genvar i = 0; i < W - 1; i++) begin : g_pair
    template_t first;
    template_t second;
    logic      neighbours;
    logic      prefix_pair;
    logic      compare_immediate;
    logic      compare_register;
    logic      address_pair;
    logic      wide_move;

    assign first = lane[i].uop;
    assign second = lane[i+1].uop;

    // Valid single micro-op neighbours of one fetch group
    assign neighbours = fusion_enable && lane_valid[i] && lane_valid[i+1] && (lane[i].crack.count == 3'd1) && (lane[i+1].crack.count == 3'd1) && (lane[i].group == lane[i+1].group) && (({1'b0, lane[i].slot} + 1'b1) == {1'b0, lane[i+1].slot});

    // MOVPRFX and a destructive SVE operation
    assign prefix_pair = (first.family == F_SVE_PRFX) && (second.family == F_SVE_BIN) && (second.dst.arch == first.dst.arch) && (second.src1[4:0] != first.dst.arch);

    // The branch offset lies in src1, src2 and imm[13]. It must be the sign extension of its low 11 or 12 bits.
    assign compare_immediate = (first.family == F_ADDI) && first.sub[0] && !first.imm[12] && (second.family == F_BCOND) && (({second.src1[6:0], second.src2[10:9]} == 9'h000) || ({second.src1[6:0], second.src2[10:9]} == 9'h1ff));
    assign compare_register = (first.family == F_ADDR) && first.sub[0] && (first.imm[7:0] == 8'd0) && (second.family == F_BCOND) && (({second.src1[6:0], second.src2[10]} == 8'h00) || ({second.src1[6:0], second.src2[10]} == 8'hff));

    // ADRP and ADD of one register
    assign address_pair = (first.family == F_ADR) && first.sub[0] && (first.dst.cls == CLS_INT) && (second.family == F_ADDI) && (second.sub[2:0] == 3'b100) && (second.dst.arch == first.dst.arch) && (second.src0[4:0] == first.dst.arch);

    // MOVZ and MOVK of one register
    assign wide_move = (first.family == F_MOVW) && (first.sub[1:0] == 2'b10) && (second.family == F_MOVW) && (second.sub[1:0] == 2'b11) && (first.sub[2] == second.sub[2]) && (first.dst.cls == CLS_INT) && (second.dst.cls == CLS_INT) && (second.dst.arch == first.dst.arch);

    assign pair_match[i] = neighbours && (prefix_pair || compare_immediate || compare_register || address_pair || wide_move);

    // Form the fused micro-op
    always_comb begin
      merged[i] = first;
      if (prefix_pair) begin
        merged[i] = second;
        merged[i].src0 = first.src0;
      end
      if (compare_immediate) begin
        merged[i].family = F_BCOND;
        merged[i].flags = 1'b1;
        merged[i].sub = {first.sub[2], first.sub[1], 2'b00, 1'b0};
        merged[i].dst = REG_NZCV;
        merged[i].src_reg = 3'b001;
        merged[i].imm = {first.imm[0], second.imm[12:0]};
        merged[i].src2 = first.imm[11:1];
        merged[i].src1 = {second.src2[9:0], second.imm[13]};
        merged[i].cond_branch = 1'b1;
      end
      if (compare_register) begin
        merged[i].family = F_BCOND;
        merged[i].flags = 1'b1;
        merged[i].sub = {first.sub[2], first.sub[1], 2'b00, 1'b1};
        merged[i].dst = REG_NZCV;
        merged[i].src_reg = 3'b011;
        merged[i].imm = second.imm;
        merged[i].src2 = second.src2;
        merged[i].cond_branch = 1'b1;
      end
      if (address_pair) begin
        merged[i].src2 = {second.imm[2:0], second.imm[12], first.src2[6:0]};
        merged[i].src1 = {2'b00, second.imm[11:3]};
      end
      if (wide_move) begin
        merged[i].src2 = {second.imm[6:0], first.src2[3:0]};
        merged[i].src1 = {second.src2[3:0], second.imm[13:7]};
      end
    end
  end

  // The older pair wins an overlap
  logic [W-1:0] fuse;

  always_comb begin
    fuse = '0;
    killed = '0;
    for (int i = 0; i < W - 1; i++) begin
      fuse[i] = pair_match[i] && !killed[i];
      killed[i+1] = fuse[i];
    end
  end

  // Lanes after fusion
  for (genvar i = 0; i < W; i++) begin : g_lane
    if (i < W - 1) begin : g_pair_lane
      assign fused_lane[i].uop = fuse[i] ? merged[i] : lane[i].uop;
    end else begin : g_last_lane
      assign fused_lane[i].uop = lane[i].uop;
    end
    assign fused_lane[i].crack = lane[i].crack;
    assign fused_lane[i].fetch_tag = lane[i].fetch_tag;
    assign fused_lane[i].slot = lane[i].slot;
    assign fused_lane[i].fused = fuse[i];
  end

endmodule
