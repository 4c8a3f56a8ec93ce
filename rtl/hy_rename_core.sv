// Rename core
module hy_rename_core
  import hy_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(W + 1)
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                cfg_move_elim_en,
  input  logic                                cp_valid,
  input  arch_uop_t [W-1:0]                   cp_uops,
  output logic                                rd_ready,
  input  logic [LOG_PTR_BITS-1:0]             log_head,
  input  logic [LOG_PTR_BITS:0]               log_free,
  output logic                                rn_enter,
  output logic [COUNT_BITS-1:0]               rn_count,
  input  logic                                ckpt_avail,
  input  logic [CKPT_IDX_BITS-1:0]            ckpt_next,
  output logic                                ckpt_take,
  output logic [W-1:0]                        log_wr_valid,
  output logic [W-1:0][LOG_PTR_BITS-1:0]      log_wr_pos,
  output logic [W-1:0][MACRO_WIDTH-1:0]       log_wr_entry,
  output logic                                ckpt_wr_valid,
  output logic [CKPT_IDX_BITS-1:0]            ckpt_wr_idx,
  output logic [MAP_BITS-1:0]                 ckpt_wr_map,
  output logic [LOG_PTR_BITS-1:0]             ckpt_wr_ptr,
  output logic [MAP_BITS-1:0]                 map_q,
  input  logic                                restore_valid,
  input  logic [MAP_BITS-1:0]                 restore_map,
  input  logic [W-1:0]                        walk_valid,
  input  logic [W-1:0][1:0]                   walk_cls,
  input  logic [W-1:0][4:0]                   walk_arch,
  input  logic [W-1:0][TAG_BITS-1:0]          walk_new_tag,
  input  logic [W-1:0][TAG_BITS-1:0]          walk_old_tag,
  input  logic [W-1:0]                        walk_elim,
  input  logic [W-1:0]                        walk_undo,
  output logic                                walk_ready,
  input  logic                                rn_squash,
  input  logic                                rn_hold,
  output logic [3:0]                          cmt_count,
  output logic                                rename_idle,
  output logic [W-1:0]                        disp_valid,
  output uop_t [W-1:0]                        disp_uop,
  input  logic [3:0]                          disp_credit,
  input  cmt_slot_t [CMT_SLOTS-1:0]           cmt_free
);

  logic [INT_PHYS-1:0]                          shared_int;
  logic [VEC_PHYS-1:0]                          shared_vec;
  logic [INT_PHYS-1:0]                          freed_int;
  logic [VEC_PHYS-1:0]                          freed_vec;
  logic [PRED_PHYS-1:0]                         freed_pred;
  logic [INT_BANKS-1:0][TAG_BITS-1:0]           pick_int_tag;
  logic [INT_BANKS-1:0]                         pick_int_valid;
  logic [VEC_BANKS-1:0][TAG_BITS-1:0]           pick_vec_tag;
  logic [VEC_BANKS-1:0]                         pick_vec_valid;
  logic [PRED_BANKS-1:0][1:0][PRED_TAG_BITS-1:0] pick_pred_tag;
  logic [PRED_BANKS-1:0][1:0]                   pick_pred_valid;
  logic [INT_BANKS-1:0]                         take_int;
  logic [VEC_BANKS-1:0]                         take_vec;
  logic [PRED_BANKS-1:0][1:0]                   take_pred;
  logic [6:0]                                   credits;
  logic                                         rd_valid;
  logic                                         rd_advance;
  logic [COUNT_BITS-1:0]                        rd_count;
  arch_uop_t [W-1:0]                            rd_uop;
  logic [W-1:0][TAG_BITS-1:0]                   rd_new_tag;
  logic [W-1:0]                                 rd_elim;
  logic [W-1:0]                                 rd_last;
  logic [W-1:0][2:0][W-1:0]                     rd_src_sel;
  logic [W-1:0][W-1:0]                          rd_old_sel;
  logic [W-1:0]                                 rd_ckpt;
  logic [CKPT_IDX_BITS-1:0]                     rd_ckpt_idx;
  logic [W-1:0][LOG_PTR_BITS-1:0]               rd_log_pos;
  logic                                         rn_valid;
  logic [COUNT_BITS-1:0]                        rn_group_count;
  logic [W-1:0]                                 rn_dst_valid;
  logic [W-1:0][1:0]                            rn_dst_cls;
  logic [W-1:0][4:0]                            rn_dst_arch;
  logic [W-1:0]                                 rn_wr_en;
  logic [W-1:0][TAG_BITS-1:0]                   rn_wr_tag;
  logic [W-1:0]                                 inc_int;
  logic [W-1:0]                                 inc_vec;
  logic [W-1:0]                                 rn_lane_valid;
  logic [W-1:0]                                 rn_elim;
  logic [W-1:0]                                 rn_ckpt;
  uop_t [W-1:0]                                 rn_uop;
  logic [W-1:0][TAG_BITS-1:0]                   inc_tag;
  logic [CMT_SLOTS-1:0]                         release_int;
  logic [CMT_SLOTS-1:0]                         release_vec;
  logic [CMT_SLOTS-1:0]                         release_pred;
  logic [CMT_SLOTS-1:0][TAG_BITS-1:0]           release_tag;
  logic [CMT_SLOTS-1:0][PRED_TAG_BITS-1:0]      release_pred_tag;
  logic [CMT_SLOTS-1:0][PRED_PHYS-1:0]          release_pred_hit;
  logic [PRED_BANKS-1:0][PRED_BANK_TAGS-1:0]    freed_pred_banks;
  logic [W-1:0]                                 undo_en;
  logic [W-1:0][1:0]                            undo_cls;
  logic [W-1:0][4:0]                            undo_arch;
  logic [W-1:0][TAG_BITS-1:0]                   undo_tag;
  logic                                         out_busy;
  logic                                         rename_busy;
  logic                                         wake_int;
  logic                                         wake_vec;
  logic                                         wake_pred;
  logic [PRED_BANKS-1:0][PRED_BANK_TAGS-1:0]    pred_free;

  // Rename prepare
  hy_rename_prep #(
    .COUNT_BITS(COUNT_BITS)
  ) u_prep (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_move_elim_en(cfg_move_elim_en),
    .cp_valid(cp_valid),
    .cp_uops(cp_uops),
    .rd_ready(rd_ready),
    .map_q(map_q),
    .shared_int(shared_int),
    .shared_vec(shared_vec),
    .pick_int_tag(pick_int_tag),
    .pick_int_valid(pick_int_valid),
    .pick_vec_tag(pick_vec_tag),
    .pick_vec_valid(pick_vec_valid),
    .pick_pred_tag(pick_pred_tag),
    .pick_pred_valid(pick_pred_valid),
    .pred_free(pred_free),
    .take_int(take_int),
    .take_vec(take_vec),
    .take_pred(take_pred),
    .rn_dst_valid(rn_dst_valid),
    .rn_dst_cls(rn_dst_cls),
    .rn_dst_arch(rn_dst_arch),
    .credits(credits),
    .log_head(log_head),
    .log_free(log_free),
    .ckpt_avail(ckpt_avail),
    .ckpt_next(ckpt_next),
    .rn_hold(rn_hold),
    .rn_squash(rn_squash),
    .restore_valid(restore_valid),
    .rd_valid(rd_valid),
    .rd_advance(rd_advance),
    .rd_count(rd_count),
    .ckpt_take(ckpt_take),
    .rd_uop(rd_uop),
    .rd_new_tag(rd_new_tag),
    .rd_elim(rd_elim),
    .rd_last(rd_last),
    .rd_src_sel(rd_src_sel),
    .rd_old_sel(rd_old_sel),
    .rd_ckpt(rd_ckpt),
    .rd_ckpt_idx(rd_ckpt_idx),
    .rd_log_pos(rd_log_pos)
  );

  assign rn_enter = rd_advance;
  assign rn_count = rd_count;

  // Rename
  hy_rename #(
    .COUNT_BITS(COUNT_BITS)
  ) u_rename (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_advance(rd_advance),
    .rd_count(rd_count),
    .rd_uop(rd_uop),
    .rd_new_tag(rd_new_tag),
    .rd_elim(rd_elim),
    .rd_last(rd_last),
    .rd_src_sel(rd_src_sel),
    .rd_old_sel(rd_old_sel),
    .rd_ckpt(rd_ckpt),
    .rd_ckpt_idx(rd_ckpt_idx),
    .rd_log_pos(rd_log_pos),
    .map_q(map_q),
    .rn_valid(rn_valid),
    .rn_count(rn_group_count),
    .rn_dst_valid(rn_dst_valid),
    .rn_dst_cls(rn_dst_cls),
    .rn_dst_arch(rn_dst_arch),
    .rn_wr_en(rn_wr_en),
    .rn_wr_tag(rn_wr_tag),
    .inc_int(inc_int),
    .inc_vec(inc_vec),
    .rn_lane_valid(rn_lane_valid),
    .rn_elim(rn_elim),
    .rn_ckpt(rn_ckpt),
    .rn_uop(rn_uop)
  );

  // Map tables
  hy_map_table u_map (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .restore_valid(restore_valid),
    .restore_map(restore_map),
    .rn_wr_en(rn_wr_en),
    .rn_wr_cls(rn_dst_cls),
    .rn_wr_arch(rn_dst_arch),
    .rn_wr_tag(rn_wr_tag),
    .undo_en(undo_en),
    .undo_cls(undo_cls),
    .undo_arch(undo_arch),
    .undo_tag(undo_tag),
    .map_q(map_q)
  );

  // Refuse a walk undo beside any group that may enter RN, judged from registers alone, so that the
  // release decode does not wait for the advance decision
  assign rename_busy = rn_valid || (rd_valid && !rn_hold && !restore_valid && !rn_squash);

  // Commit and walk release
  hy_rename_release u_release (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cmt_free(cmt_free),
    .walk_valid(walk_valid),
    .walk_cls(walk_cls),
    .walk_arch(walk_arch),
    .walk_new_tag(walk_new_tag),
    .walk_old_tag(walk_old_tag),
    .walk_undo(walk_undo),
    .rename_busy(rename_busy),
    .walk_ready(walk_ready),
    .cmt_count(cmt_count),
    .release_int(release_int),
    .release_vec(release_vec),
    .release_pred(release_pred),
    .release_tag(release_tag),
    .undo_en(undo_en),
    .undo_cls(undo_cls),
    .undo_arch(undo_arch),
    .undo_tag(undo_tag)
  );

  // Reference counts
  for (genvar i = 0; i < W; i++) begin : g_inc
    assign inc_tag[i] = rn_uop[i].dst_tag;
  end

  hy_ref_count #(
    .TAGS(INT_PHYS),
    .TAG_W(TAG_BITS),
    .RELEASES(CMT_SLOTS),
    .INCREMENTS(W)
  ) u_count_int (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .release_valid(release_int),
    .release_tag(release_tag),
    .inc_valid(inc_int),
    .inc_tag(inc_tag),
    .shared(shared_int),
    .freed(freed_int)
  );

  hy_ref_count #(
    .TAGS(VEC_PHYS),
    .TAG_W(TAG_BITS),
    .RELEASES(CMT_SLOTS),
    .INCREMENTS(W)
  ) u_count_vec (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .release_valid(release_vec),
    .release_tag(release_tag),
    .inc_valid(inc_vec),
    .inc_tag(inc_tag),
    .shared(shared_vec),
    .freed(freed_vec)
  );

  // Free predicate tags without a count
  for (genvar s = 0; s < CMT_SLOTS; s++) begin : g_pred_release
    assign release_pred_tag[s] = release_tag[s][PRED_TAG_BITS-1:0];

    hy_rename_tag_decode #(
      .TAGS(PRED_PHYS),
      .TAG_W(PRED_TAG_BITS)
    ) u_decode (
      .valid(release_pred[s]),
      .tag(release_pred_tag[s]),
      .hit(release_pred_hit[s])
    );
  end

  always_comb begin
    freed_pred = '0;
    for (int s = 0; s < CMT_SLOTS; s++) begin
      freed_pred = freed_pred | release_pred_hit[s];
    end
  end

  assign freed_pred_banks = freed_pred;

  // Wake the banks of a class on a group in RD or a release of the class, a superset of every take and free
  assign wake_int = rd_valid || |release_int;
  assign wake_vec = rd_valid || |release_vec;
  assign wake_pred = rd_valid || |release_pred;

  // Free-list banks, each holding at reset the tags of the architectural registers that the bank interleave gives it
  for (genvar b = 0; b < INT_BANKS; b++) begin : g_int_bank
    hy_free_list #(
      .TAGS(INT_BANK_TAGS),
      .TAG_W(TAG_BITS),
      .BASE(b * INT_BANK_TAGS),
      .HELD((INT_ARCH + INT_BANKS - 1 - b) / INT_BANKS),
      .PICKS(1)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .wake(wake_int),
      .take(take_int[b]),
      .release_tags(freed_int[b*INT_BANK_TAGS +: INT_BANK_TAGS]),
      .pick_tag(pick_int_tag[b]),
      .pick_valid(pick_int_valid[b]),
      .free()
    );
  end

  for (genvar b = 0; b < VEC_BANKS; b++) begin : g_vec_bank
    hy_free_list #(
      .TAGS(VEC_BANK_TAGS),
      .TAG_W(TAG_BITS),
      .BASE(b * VEC_BANK_TAGS),
      .HELD((VEC_ARCH + VEC_BANKS - 1 - b) / VEC_BANKS),
      .PICKS(1)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .wake(wake_vec),
      .take(take_vec[b]),
      .release_tags(freed_vec[b*VEC_BANK_TAGS +: VEC_BANK_TAGS]),
      .pick_tag(pick_vec_tag[b]),
      .pick_valid(pick_vec_valid[b]),
      .free()
    );
  end

  for (genvar b = 0; b < PRED_BANKS; b++) begin : g_pred_bank
    hy_free_list #(
      .TAGS(PRED_BANK_TAGS),
      .TAG_W(PRED_TAG_BITS),
      .BASE(b * PRED_BANK_TAGS),
      .HELD((PRED_ARCH + PRED_BANKS - 1 - b) / PRED_BANKS),
      .PICKS(2)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .wake(wake_pred),
      .take(take_pred[b]),
      .release_tags(freed_pred_banks[b]),
      .pick_tag(pick_pred_tag[b]),
      .pick_valid(pick_pred_valid[b]),
      .free(pred_free[b])
    );
  end

  // Dispatch output
  hy_dispatch_out #(
    .COUNT_BITS(COUNT_BITS)
  ) u_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rn_valid(rn_valid),
    .rn_squash(rn_squash),
    .rn_count(rn_group_count),
    .rn_lane_valid(rn_lane_valid),
    .rn_elim(rn_elim),
    .rn_ckpt(rn_ckpt),
    .rn_dst_arch(rn_dst_arch),
    .rn_uop(rn_uop),
    .rd_advance(rd_advance),
    .rd_count(rd_count),
    .map_q(map_q),
    .disp_credit(disp_credit),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .credits(credits),
    .log_wr_valid(log_wr_valid),
    .log_wr_pos(log_wr_pos),
    .log_wr_entry(log_wr_entry),
    .ckpt_wr_valid(ckpt_wr_valid),
    .ckpt_wr_idx(ckpt_wr_idx),
    .ckpt_wr_map(ckpt_wr_map),
    .ckpt_wr_ptr(ckpt_wr_ptr),
    .out_busy(out_busy)
  );

  assign rename_idle = !rd_valid && !rn_valid && !out_busy;

  // Check that a walked allocation is freed, because its eliminated moves are walked no later
  always_ff @(posedge clk) begin
    if (!rst && walk_ready) begin
      for (int i = 0; i < W; i++) begin
        if (walk_valid[i] && !walk_elim[i] && walk_cls[i] == CLS_INT) begin
          assert (freed_int[walk_new_tag[i]]);
        end
        if (walk_valid[i] && !walk_elim[i] && walk_cls[i] == CLS_VEC) begin
          assert (freed_vec[walk_new_tag[i]]);
        end
      end
    end
  end

endmodule
