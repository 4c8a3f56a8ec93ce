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

  localparam int INT_BANK_BITS = $clog2(INT_BANKS);
  localparam int VEC_BANK_BITS = $clog2(VEC_BANKS);
  localparam int PRED_BANK_BITS = $clog2(PRED_BANKS);

  logic                          gclk;
  logic                          load;
  logic                          rd_valid_q;
  arch_uop_t [W-1:0]             uop_q;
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
  logic [W-1:0][INT_BANK_BITS-1:0]  int_bank;
  logic [W-1:0][VEC_BANK_BITS-1:0]  vec_bank;
  logic [W-1:0][PRED_BANK_BITS-1:0] pred_bank;
  logic [W-1:0]                  pred_second;
  logic [INT_BANK_BITS-1:0]      int_rank_q;
  logic [VEC_BANK_BITS-1:0]      vec_rank_q;
  logic [PRED_BANK_BITS-1:0]     pred_rank_q;
  logic [COUNT_BITS-1:0]         int_count;
  logic [COUNT_BITS-1:0]         vec_count;
  logic [COUNT_BITS-1:0]         pred_count;
  logic [INT_BANKS-1:0]          need_int;
  logic [VEC_BANKS-1:0]          need_vec;
  logic [PRED_BANKS-1:0][1:0]    need_pred;
  logic                          banks_ok;
  logic                          stall;
  logic [W-1:0]                  branch;

  // Hold the group from compaction
  assign load = cp_valid && rd_ready;

  hy_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  always_ff @(posedge gclk) begin
    uop_q <= cp_uops;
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
  for (genvar i = 0; i < W; i++) begin : g_move_read
    hy_rename_map_read u_read (
      .map(map_q),
      .cls(src_cls[i][0]),
      .arch(src_arch[i][0]),
      .tag(move_tag[i])
    );

    assign move_single[i] = src_cls[i][0] == CLS_INT ? !shared_int[move_tag[i]] : !shared_vec[move_tag[i]];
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

  // Rank the destinations of each class onto banks
  always_comb begin
    logic [COUNT_BITS-1:0] int_rank;
    logic [COUNT_BITS-1:0] vec_rank;
    logic [COUNT_BITS-1:0] pred_rank;
    int_rank = '0;
    vec_rank = '0;
    pred_rank = '0;
    for (int i = 0; i < W; i++) begin
      int_bank[i] = INT_BANK_BITS'((int'(int_rank_q) + int'(int_rank)) % INT_BANKS);
      vec_bank[i] = VEC_BANK_BITS'((int'(vec_rank_q) + int'(vec_rank)) % VEC_BANKS);
      pred_bank[i] = PRED_BANK_BITS'((int'(pred_rank_q) + int'(pred_rank)) % PRED_BANKS);
      pred_second[i] = int'(pred_rank) >= PRED_BANKS;
      if (has_dst[i] && dst_cls[i] == CLS_INT) begin
        int_rank = int_rank + 1'b1;
      end
      if (has_dst[i] && dst_cls[i] == CLS_VEC) begin
        vec_rank = vec_rank + 1'b1;
      end
      if (has_dst[i] && dst_cls[i] == CLS_PRED) begin
        pred_rank = pred_rank + 1'b1;
      end
    end
    int_count = int_rank;
    vec_count = vec_rank;
    pred_count = pred_rank;
  end

  // Mark the banks the group needs, and those it takes from
  always_comb begin
    need_int = '0;
    need_vec = '0;
    need_pred = '0;
    take_int = '0;
    take_vec = '0;
    take_pred = '0;
    for (int i = 0; i < W; i++) begin
      if (has_dst[i] && dst_cls[i] == CLS_INT) begin
        need_int[int_bank[i]] = 1'b1;
        take_int[int_bank[i]] = rd_advance && !rd_elim[i];
      end
      if (has_dst[i] && dst_cls[i] == CLS_VEC) begin
        need_vec[vec_bank[i]] = 1'b1;
        take_vec[vec_bank[i]] = rd_advance && !rd_elim[i];
      end
      if (has_dst[i] && dst_cls[i] == CLS_PRED) begin
        need_pred[pred_bank[i]][pred_second[i]] = 1'b1;
        take_pred[pred_bank[i]][pred_second[i]] = rd_advance;
      end
    end
  end

  // Pick the new tag of every lane
  always_comb begin
    for (int i = 0; i < W; i++) begin
      case (dst_cls[i])
        CLS_INT:  rd_new_tag[i] = pick_int_tag[int_bank[i]];
        CLS_VEC:  rd_new_tag[i] = pick_vec_tag[vec_bank[i]];
        CLS_PRED: rd_new_tag[i] = TAG_BITS'(pick_pred_tag[pred_bank[i]][pred_second[i]]);
        default:  rd_new_tag[i] = '0;
      endcase
      if (rd_elim[i]) begin
        rd_new_tag[i] = move_tag[i];
      end
    end
  end

  // Decide the stall from registered state
  always_comb begin
    rd_count = '0;
    for (int i = 0; i < W; i++) begin
      rd_count = rd_count + COUNT_BITS'(lane_valid[i]);
    end
  end

  assign banks_ok = (need_int & ~pick_int_valid) == '0
                    && (need_vec & ~pick_vec_valid) == '0
                    && (need_pred & ~pick_pred_valid) == '0;

  assign stall = rn_hold || restore_valid || !banks_ok
                 || log_free < (LOG_PTR_BITS + 1)'(rd_count)
                 || credits < 7'(rd_count);

  assign rd_valid = rd_valid_q;
  assign rd_advance = rd_valid_q && !stall && !rn_squash;
  assign rd_ready = !rn_hold && !rn_squash && (!rd_valid_q || rd_advance);

  // Advance the bank ranks
  always_ff @(posedge clk) begin
    if (rst) begin
      int_rank_q <= '0;
      vec_rank_q <= '0;
      pred_rank_q <= '0;
    end else if (rd_advance) begin
      int_rank_q <= INT_BANK_BITS'((int'(int_rank_q) + int'(int_count)) % INT_BANKS);
      vec_rank_q <= VEC_BANK_BITS'((int'(vec_rank_q) + int'(vec_count)) % VEC_BANKS);
      pred_rank_q <= PRED_BANK_BITS'((int'(pred_rank_q) + int'(pred_count)) % PRED_BANKS);
    end
  end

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
