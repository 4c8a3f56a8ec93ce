// Rename prepare
module hy_rename_prep
  import hy_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(W + 1)
) (
  input  logic                                            clk,
  input  logic                                            rst,
  input  logic                                            scan_en,
  input  logic                                            cfg_move_elim_en,
  input  logic                                            cp_valid,
  input  arch_uop_t [W-1:0]                               cp_uops,
  output logic                                            rd_ready,
  input  logic [MAP_BITS-1:0]                             map_q,
  input  logic [INT_PHYS-1:0]                             shared_int,
  input  logic [VEC_PHYS-1:0]                             shared_vec,
  input  logic [INT_BANKS-1:0][TAG_BITS-1:0]              pick_int_tag,
  input  logic [INT_BANKS-1:0]                            pick_int_valid,
  input  logic [VEC_BANKS-1:0][TAG_BITS-1:0]              pick_vec_tag,
  input  logic [VEC_BANKS-1:0]                            pick_vec_valid,
  input  logic [PRED_BANKS-1:0][1:0][PRED_TAG_BITS-1:0]   pick_pred_tag,
  input  logic [PRED_BANKS-1:0][1:0]                      pick_pred_valid,
  input  logic [PRED_BANKS-1:0][PRED_BANK_TAGS-1:0]       pred_free,
  output logic [INT_BANKS-1:0]                            take_int,
  output logic [VEC_BANKS-1:0]                            take_vec,
  output logic [PRED_BANKS-1:0][1:0]                      take_pred,
  input  logic [W-1:0]                                    rn_dst_valid,
  input  logic [W-1:0][1:0]                               rn_dst_cls,
  input  logic [W-1:0][4:0]                               rn_dst_arch,
  input  logic [6:0]                                      credits,
  input  logic [LOG_PTR_BITS-1:0]                         log_head,
  input  logic [LOG_PTR_BITS:0]                           log_free,
  input  logic                                            ckpt_avail,
  input  logic [CKPT_IDX_BITS-1:0]                        ckpt_next,
  input  logic                                            rn_hold,
  input  logic                                            rn_squash,
  input  logic                                            restore_valid,
  output logic                                            rd_valid,
  output logic                                            rd_advance,
  output logic [COUNT_BITS-1:0]                           rd_count,
  output logic                                            ckpt_take,
  output arch_uop_t [W-1:0]                               rd_uop,
  output logic [W-1:0][TAG_BITS-1:0]                      rd_new_tag,
  output logic [W-1:0]                                    rd_elim,
  output logic [W-1:0]                                    rd_last,
  output logic [W-1:0][2:0][W-1:0]                        rd_src_sel,
  output logic [W-1:0][W-1:0]                             rd_old_sel,
  output logic [W-1:0]                                    rd_ckpt,
  output logic [CKPT_IDX_BITS-1:0]                        rd_ckpt_idx,
  output logic [W-1:0][LOG_PTR_BITS-1:0]                  rd_log_pos
);

  localparam int CLASSES = 3;
  localparam int MAX_BANKS = 8;

  logic                          gclk;
  logic                          load;
  logic                          rd_valid_q;
  arch_uop_t [W-1:0]             uop_q;
  logic [W-1:0][INT_ARCH-1:0]    move_arch_q;
  logic [W-1:0]                  lane_valid;
  logic [W-1:0]                  has_dst;
  logic [W-1:0][1:0]             dst_cls;
  logic [W-1:0][4:0]             dst_arch;
  logic [W-1:0][2:0]             src_is_reg;
  logic [W-1:0][2:0][1:0]        src_cls;
  logic [W-1:0][2:0][4:0]        src_arch;
  logic [W-1:0][W-1:0]           other_inst;
  logic [W-1:0][2:0][W-1:0]      src_match;
  logic [W-1:0][W-1:0]           dst_match;
  logic [W-1:0]                  move_ok;
  logic [W-1:0][TAG_BITS-1:0]    move_tag;
  logic [W-1:0]                  move_single;
  logic [W-1:0]                  move_dup;
  logic [INT_BANKS-1:0]                        int_rank_q;
  logic [VEC_BANKS-1:0]                        vec_rank_q;
  logic [PRED_BANKS-1:0]                       pred_rank_q;
  logic [CLASSES-1:0][MAX_BANKS-1:0]           rank_q;
  logic [CLASSES-1:0][MAX_BANKS-1:0]           rank_d;
  logic [PRED_BANKS-1:0]                       pred_chosen;
  logic [CLASSES-1:0][W-1:0]                   class_lane;
  logic [CLASSES-1:0][W-1:0][W-1:0]            lane_rank;
  logic [CLASSES-1:0][W+1:0]                   class_ge;
  logic [CLASSES-1:0][W-1:0][MAX_BANKS-1:0]    lane_bank;
  logic [W-1:0]                                lane_second;
  logic [CLASSES-1:0][MAX_BANKS-1:0][1:0]      need;
  logic [INT_BANKS-1:0]          elim_int;
  logic [VEC_BANKS-1:0]          elim_vec;
  logic [W:0]                    lanes_ge;
  logic                          banks_ok;
  logic                          log_short;
  logic                          credits_short;
  logic                          stall;
  logic [W-1:0]                  branch;

  // Return the bank count of a class index (0 integer, 1 vector, 2 predicate)
  function automatic int class_banks(int k);
    return k == 0 ? INT_BANKS : (k == 1 ? VEC_BANKS : PRED_BANKS);
  endfunction

  // Hold the group from compaction
  assign load = cp_valid && rd_ready;

  hy_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  // Keep the move source register one-hot, which shortens the map read of the move tag
  always_ff @(posedge gclk) begin
    uop_q <= cp_uops;
    for (int i = 0; i < W; i++) begin
      move_arch_q[i] <= INT_ARCH'(1) << cp_uops[i].uop.src0[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
    end else if (load) begin
      rd_valid_q <= 1'b1;
    end else if (rd_advance || rn_squash) begin
      rd_valid_q <= 1'b0;
    end
  end

  // Unpack the lanes
  always_comb begin
    for (int i = 0; i < W; i++) begin
      lane_valid[i] = rd_valid_q && uop_q[i].valid;
      dst_cls[i] = uop_q[i].uop.dst_cls;
      dst_arch[i] = uop_q[i].uop.dst_tag[4:0];
      has_dst[i] = lane_valid[i] && dst_cls[i] != CLS_NONE;
      src_cls[i][0] = uop_q[i].uop.src0[10:9];
      src_cls[i][1] = uop_q[i].uop.src1[10:9];
      src_cls[i][2] = uop_q[i].uop.src2[10:9];
      src_arch[i][0] = uop_q[i].uop.src0[4:0];
      src_arch[i][1] = uop_q[i].uop.src1[4:0];
      src_arch[i][2] = uop_q[i].uop.src2[4:0];
      for (int s = 0; s < 3; s++) begin
        src_is_reg[i][s] = uop_q[i].src_reg[s] && src_cls[i][s] != CLS_NONE;
      end
    end
  end

  // Mark older lanes of other instructions
  always_comb begin
    for (int i = 0; i < W; i++) begin
      for (int j = 0; j < W; j++) begin
        other_inst[i][j] = 1'b0;
        if (j < i) begin
          for (int k = j + 1; k <= i; k++) begin
            other_inst[i][j] = other_inst[i][j] || uop_q[k].first;
          end
        end
      end
    end
  end

  // Compare sources and destinations with older lanes
  always_comb begin
    for (int i = 0; i < W; i++) begin
      for (int j = 0; j < W; j++) begin
        for (int s = 0; s < 3; s++) begin
          src_match[i][s][j] = j < i && has_dst[j] && src_is_reg[i][s]
                               && dst_cls[j] == src_cls[i][s] && dst_arch[j] == src_arch[i][s];
        end
        dst_match[i][j] = j < i && has_dst[j] && has_dst[i]
                          && dst_cls[j] == dst_cls[i] && dst_arch[j] == dst_arch[i];
      end
    end
  end

  // Select the youngest older writer of each operand
  always_comb begin
    for (int i = 0; i < W; i++) begin
      for (int s = 0; s < 3; s++) begin
        rd_src_sel[i][s] = '0;
        for (int j = 0; j < W; j++) begin
          if (src_match[i][s][j] && other_inst[i][j]) begin
            rd_src_sel[i][s] = '0;
            rd_src_sel[i][s][j] = 1'b1;
          end
        end
      end
      rd_old_sel[i] = '0;
      for (int j = 0; j < W; j++) begin
        if (dst_match[i][j]) begin
          rd_old_sel[i] = '0;
          rd_old_sel[i][j] = 1'b1;
        end
      end
    end
  end

  // Find the last writer of each register
  always_comb begin
    for (int i = 0; i < W; i++) begin
      rd_last[i] = has_dst[i];
      for (int j = 0; j < W; j++) begin
        if (dst_match[j][i]) begin
          rd_last[i] = 1'b0;
        end
      end
    end
  end

  // Read the map and count of every move source
  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic [TAG_BITS-1:0] int_tag;
      logic [TAG_BITS-1:0] vec_tag;
      int_tag = '0;
      vec_tag = '0;
      for (int a = 0; a < INT_ARCH; a++) begin
        int_tag = int_tag | (move_arch_q[i][a] ? map_q[TAG_BITS*a +: TAG_BITS] : '0);
        vec_tag = vec_tag | (move_arch_q[i][a] ? map_q[TAG_BITS*(INT_ARCH+a) +: TAG_BITS] : '0);
      end
      move_tag[i] = src_cls[i][0] == CLS_VEC ? vec_tag : int_tag;
      move_single[i] = src_cls[i][0] == CLS_VEC ? !shared_vec[move_tag[i]] : !shared_int[move_tag[i]];
    end
  end

  // Check every move condition that does not need the count
  always_comb begin
    for (int i = 0; i < W; i++) begin
      move_ok[i] = cfg_move_elim_en && lane_valid[i] && uop_q[i].move && uop_q[i].src_reg[0]
                   && src_cls[i][0] == dst_cls[i] && (dst_cls[i] == CLS_INT || dst_cls[i] == CLS_VEC);
      for (int j = 0; j < W; j++) begin
        if (src_match[i][0][j]) begin
          move_ok[i] = 1'b0;
        end
        if (rn_dst_valid[j] && rn_dst_cls[j] == src_cls[i][0] && rn_dst_arch[j] == src_arch[i][0]) begin
          move_ok[i] = 1'b0;
        end
      end
    end
  end

  // Keep one move per source tag, found without waiting for the count
  always_comb begin
    for (int i = 0; i < W; i++) begin
      move_dup[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (move_ok[j] && src_cls[j][0] == src_cls[i][0] && move_tag[j] == move_tag[i]) begin
          move_dup[i] = 1'b1;
        end
      end
      rd_elim[i] = move_ok[i] && !move_dup[i] && move_single[i];
    end
  end

  // Rank the destinations of each class, one-hot
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      logic [W-1:0] rank;
      rank = W'(1);
      for (int i = 0; i < W; i++) begin
        class_lane[k][i] = has_dst[i] && dst_cls[i] == 2'(k + 1);
        lane_rank[k][i] = rank;
        if (class_lane[k][i]) begin
          rank = rank << 1;
        end
      end
    end
  end

  // Mark the class counts as a thermometer, from the lane that holds each rank
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      class_ge[k] = '0;
      class_ge[k][0] = 1'b1;
      for (int n = 0; n < W; n++) begin
        for (int i = 0; i < W; i++) begin
          class_ge[k][n + 1] = class_ge[k][n + 1] || (class_lane[k][i] && lane_rank[k][i][n]);
        end
      end
    end
  end

  // Map the n-th destination of a class to bank (r + n) mod banks, and to the second pick past one lap
  always_comb begin
    need = '0;
    lane_bank = '0;
    lane_second = '0;
    for (int k = 0; k < CLASSES; k++) begin
      for (int n = 0; n < W; n++) begin
        for (int b = 0; b < class_banks(k); b++) begin
          logic start;
          start = rank_q[k][(b - n % class_banks(k) + class_banks(k)) % class_banks(k)];
          need[k][b][n / class_banks(k)] = need[k][b][n / class_banks(k)] || (class_ge[k][n + 1] && start);
          for (int i = 0; i < W; i++) begin
            lane_bank[k][i][b] = lane_bank[k][i][b] || (lane_rank[k][i][n] && start);
          end
        end
      end
    end
    for (int i = 0; i < W; i++) begin
      for (int n = PRED_BANKS; n < W; n++) begin
        lane_second[i] = lane_second[i] || lane_rank[2][i][n];
      end
    end
  end

  // Take from every bank the group needs, except where its destination is an eliminated move
  always_comb begin
    elim_int = '0;
    elim_vec = '0;
    for (int i = 0; i < W; i++) begin
      for (int b = 0; b < INT_BANKS; b++) begin
        elim_int[b] = elim_int[b] || (class_lane[0][i] && lane_bank[0][i][b] && rd_elim[i]);
      end
      for (int b = 0; b < VEC_BANKS; b++) begin
        elim_vec[b] = elim_vec[b] || (class_lane[1][i] && lane_bank[1][i][b] && rd_elim[i]);
      end
    end
    for (int b = 0; b < INT_BANKS; b++) begin
      take_int[b] = rd_advance && need[0][b][0] && !elim_int[b];
    end
    for (int b = 0; b < VEC_BANKS; b++) begin
      take_vec[b] = rd_advance && need[1][b][0] && !elim_vec[b];
    end
    for (int b = 0; b < PRED_BANKS; b++) begin
      take_pred[b] = rd_advance ? need[2][b] : 2'b00;
    end
  end

  // Pick the new tag of every lane
  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic [TAG_BITS-1:0] int_tag;
      logic [TAG_BITS-1:0] vec_tag;
      logic [PRED_TAG_BITS-1:0] pred_tag;
      int_tag = '0;
      vec_tag = '0;
      pred_tag = '0;
      for (int b = 0; b < INT_BANKS; b++) begin
        int_tag = int_tag | (lane_bank[0][i][b] ? pick_int_tag[b] : '0);
      end
      for (int b = 0; b < VEC_BANKS; b++) begin
        vec_tag = vec_tag | (lane_bank[1][i][b] ? pick_vec_tag[b] : '0);
      end
      for (int b = 0; b < PRED_BANKS; b++) begin
        pred_tag = pred_tag | (lane_bank[2][i][b] ? pick_pred_tag[b][lane_second[i]] : '0);
      end
      case (dst_cls[i])
        CLS_INT:  rd_new_tag[i] = int_tag;
        CLS_VEC:  rd_new_tag[i] = vec_tag;
        CLS_PRED: rd_new_tag[i] = TAG_BITS'(pred_tag);
        default:  rd_new_tag[i] = '0;
      endcase
      if (rd_elim[i]) begin
        rd_new_tag[i] = move_tag[i];
      end
    end
  end

  // Count the lanes, in binary for RN and as a thermometer for the stall
  always_comb begin
    logic [W:0] position;
    rd_count = '0;
    position = (W + 1)'(1);
    lanes_ge = '0;
    lanes_ge[0] = 1'b1;
    for (int i = 0; i < W; i++) begin
      rd_count = rd_count + COUNT_BITS'(lane_valid[i]);
      if (lane_valid[i]) begin
        position = position << 1;
      end
    end
    for (int m = 1; m <= W; m++) begin
      for (int n = m; n <= W; n++) begin
        lanes_ge[m] = lanes_ge[m] || position[n];
      end
    end
  end

  // Decide the stall from registered state
  always_comb begin
    banks_ok = 1'b1;
    for (int b = 0; b < INT_BANKS; b++) begin
      banks_ok = banks_ok && (!need[0][b][0] || pick_int_valid[b]);
    end
    for (int b = 0; b < VEC_BANKS; b++) begin
      banks_ok = banks_ok && (!need[1][b][0] || pick_vec_valid[b]);
    end
    for (int b = 0; b < PRED_BANKS; b++) begin
      for (int p = 0; p < 2; p++) begin
        banks_ok = banks_ok && (!need[2][b][p] || pick_pred_valid[b][p]);
      end
    end
    log_short = 1'b0;
    credits_short = 1'b0;
    for (int m = 1; m <= W; m++) begin
      log_short = log_short || (lanes_ge[m] && log_free < (LOG_PTR_BITS + 1)'(m));
      credits_short = credits_short || (lanes_ge[m] && credits < 7'(m));
    end
  end

  assign stall = rn_hold || restore_valid || !banks_ok || log_short || credits_short;

  assign rd_valid = rd_valid_q;
  assign rd_advance = rd_valid_q && !stall && !rn_squash;
  assign rd_ready = !rn_hold && !rn_squash && (!rd_valid_q || rd_advance);

  // Advance the bank ranks by the class counts
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      rank_d[k] = '0;
      for (int m = 0; m <= W; m++) begin
        if (class_ge[k][m] && !class_ge[k][m + 1]) begin
          for (int b = 0; b < class_banks(k); b++) begin
            rank_d[k][(b + m) % class_banks(k)] = rank_q[k][b];
          end
        end
      end
    end
  end

  // Move the predicate rank off a bank that is short of free tags
  hy_pred_rank u_pred_rank (
    .free(pred_free),
    .rotated(rank_d[2][PRED_BANKS-1:0]),
    .chosen(pred_chosen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      int_rank_q <= INT_BANKS'(1);
      vec_rank_q <= VEC_BANKS'(1);
      pred_rank_q <= PRED_BANKS'(1);
    end else if (rd_advance) begin
      int_rank_q <= rank_d[0][INT_BANKS-1:0];
      vec_rank_q <= rank_d[1][VEC_BANKS-1:0];
      pred_rank_q <= pred_chosen;
    end
  end

  // Check that the predicate rank names exactly one bank
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot(pred_rank_q));
    end
  end

  assign rank_q[0] = MAX_BANKS'(int_rank_q);
  assign rank_q[1] = MAX_BANKS'(vec_rank_q);
  assign rank_q[2] = MAX_BANKS'(pred_rank_q);

  // Give the first conditional branch the free checkpoint
  always_comb begin
    branch = '0;
    for (int i = W - 1; i >= 0; i--) begin
      if (lane_valid[i] && uop_q[i].cond_branch) begin
        branch = '0;
        branch[i] = 1'b1;
      end
    end
    rd_ckpt = ckpt_avail ? branch : '0;
  end

  assign rd_ckpt_idx = ckpt_next;
  assign ckpt_take = rd_advance && ckpt_avail && |branch;

  // Number the log positions of the lanes
  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic [LOG_PTR_BITS:0] pos;
      pos = (LOG_PTR_BITS + 1)'(log_head) + (LOG_PTR_BITS + 1)'(i);
      if (pos >= (LOG_PTR_BITS + 1)'(LOG_DEPTH)) begin
        pos = pos - (LOG_PTR_BITS + 1)'(LOG_DEPTH);
      end
      rd_log_pos[i] = pos[LOG_PTR_BITS-1:0];
    end
  end

  // Pass the lanes on with their valid bits
  always_comb begin
    for (int i = 0; i < W; i++) begin
      rd_uop[i] = uop_q[i];
      rd_uop[i].valid = lane_valid[i];
    end
  end

endmodule
