// Recovery block
module hy_recovery_core
  import hy_pkg::*, hy_recovery_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // East edge
  input  logic                                    rdr_valid,
  input  rdr_target_t                             rdr_target,

  // Front end and rename prepare
  output logic                                    fe_squash,
  output logic                                    rn_squash,
  output logic                                    rn_hold,

  // Log pointers
  input  logic                                    rn_enter,
  input  logic [ENTER_BITS-1:0]                   rn_count,
  output logic [LOG_PTR_BITS-1:0]                 log_head,
  output logic [LOG_PTR_BITS:0]                   log_free,

  // Checkpoint allocation
  output logic                                    ckpt_avail,
  output logic [CKPT_IDX_BITS-1:0]                ckpt_next,
  input  logic                                    ckpt_take,

  // Writes from OUT
  input  logic [W-1:0]                            log_wr_valid,
  input  logic [W-1:0][LOG_PTR_BITS-1:0]          log_wr_pos,
  input  logic [W-1:0][MACRO_WIDTH-1:0]           log_wr_entry,
  input  logic                                    ckpt_wr_valid,
  input  logic [CKPT_IDX_BITS-1:0]                ckpt_wr_idx,
  input  logic [MAP_BITS-1:0]                     ckpt_wr_map,
  input  logic [LOG_PTR_BITS-1:0]                 ckpt_wr_ptr,

  // Restore
  output logic                                    restore_valid,
  output logic [MAP_BITS-1:0]                     restore_map,

  // Walk
  output logic [W-1:0]                            walk_valid,
  output logic [W-1:0][1:0]                       walk_cls,
  output logic [W-1:0][4:0]                       walk_arch,
  output logic [W-1:0][TAG_BITS-1:0]              walk_new_tag,
  output logic [W-1:0][TAG_BITS-1:0]              walk_old_tag,
  output logic [W-1:0]                            walk_elim,
  output logic [W-1:0]                            walk_undo,
  input  logic                                    walk_ready,

  // Commit
  input  logic [3:0]                              cmt_count,

  // Memory test start rule
  output logic                                    recovery_idle,

  // Checkpoint macros
  output logic [CKPT_MACROS-1:0]                  ckpt_ce,
  output logic [CKPT_MACROS-1:0]                  ckpt_we,
  output logic [CKPT_MACROS-1:0][ROW_BITS-1:0]    ckpt_addr,
  output logic [CKPT_MACROS-1:0][MACRO_WIDTH-1:0] ckpt_wdata,
  input  logic [CKPT_MACROS-1:0][MACRO_WIDTH-1:0] ckpt_rdata,

  // Log macros
  output logic [W-1:0]                            log_ce,
  output logic                                    log_we,
  output logic [W-1:0][ROW_BITS-1:0]              log_addr,
  output logic [W-1:0][MACRO_WIDTH-1:0]           log_wdata,
  input  logic [W-1:0][MACRO_WIDTH-1:0]           log_rdata
);

  logic [SEQ_BITS-1:0]        head_seq;
  logic [SEQ_BITS-1:0]        tail_seq;
  logic                       tail_moved;
  logic                       walk_active;
  logic [ROW_BITS-1:0]        write_row;
  logic [LANE_BITS-1:0]       write_lane;
  logic                       redirect;
  logic [SEQ_BITS-1:0]        lookup_pointer;
  logic                       apply_valid;
  logic                       apply_kind;
  logic [CKPT_IDX_BITS-1:0]   apply_index;
  logic [LOG_PTR_BITS-1:0]    apply_head;
  logic [SEQ_BITS-1:0]        apply_seq;
  logic [2:0]                 apply_choice;
  logic [2:0][COUNT_BITS-1:0] apply_squash_from;
  logic [2:0][COUNT_BITS-1:0] apply_squash_back;
  logic [LOG_PTR_BITS-1:0]    restore_head;
  logic                       read_request;
  logic [ROW_BITS-1:0]        read_row;
  logic                       write_busy;
  logic [LOG_PTR_BITS-1:0]    out_base_pos;
  logic [SEQ_BITS-1:0]        out_base_seq;
  logic                       checkpoint_busy;
  logic                       checkpoint_empty;
  logic                       recovery_busy;

  // Redirect and walk
  hy_recovery u_recovery (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rdr_valid(rdr_valid),
    .rdr_target(rdr_target),
    .fe_squash(fe_squash),
    .rn_squash(rn_squash),
    .rn_hold(rn_hold),
    .recovery_busy(recovery_busy),
    .rn_enter(rn_enter),
    .rn_count(rn_count),
    .head_pos(log_head),
    .head_seq(head_seq),
    .log_free(log_free),
    .write_row(write_row),
    .write_lane(write_lane),
    .redirect(redirect),
    .lookup_pointer(lookup_pointer),
    .checkpoint_busy(checkpoint_busy),
    .restore_head(restore_head),
    .apply_valid(apply_valid),
    .apply_kind(apply_kind),
    .apply_index(apply_index),
    .apply_head(apply_head),
    .apply_seq(apply_seq),
    .apply_choice(apply_choice),
    .apply_squash_from(apply_squash_from),
    .apply_squash_back(apply_squash_back),
    .read_request(read_request),
    .walk_active(walk_active),
    .read_row(read_row),
    .write_busy(write_busy),
    .log_rdata(log_rdata),
    .walk_valid(walk_valid),
    .walk_cls(walk_cls),
    .walk_arch(walk_arch),
    .walk_new_tag(walk_new_tag),
    .walk_old_tag(walk_old_tag),
    .walk_elim(walk_elim),
    .walk_undo(walk_undo),
    .walk_ready(walk_ready)
  );

  // Log head, tail and macros
  hy_rename_log u_log (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rn_enter(rn_enter),
    .rn_count(rn_count),
    .cmt_count(cmt_count),
    .log_head(log_head),
    .log_free(log_free),
    .head_seq(head_seq),
    .tail_seq(tail_seq),
    .tail_moved(tail_moved),
    .write_row(write_row),
    .write_lane(write_lane),
    .apply_valid(apply_valid),
    .apply_head(apply_head),
    .apply_seq(apply_seq),
    .apply_choice(apply_choice),
    .apply_squash_from(apply_squash_from),
    .apply_squash_back(apply_squash_back),
    .read_request(read_request),
    .walk_active(walk_active),
    .read_row(read_row),
    .write_busy(write_busy),
    .log_wr_valid(log_wr_valid),
    .log_wr_pos(log_wr_pos),
    .log_wr_entry(log_wr_entry),
    .out_base_pos(out_base_pos),
    .out_base_seq(out_base_seq),
    .log_ce(log_ce),
    .log_we(log_we),
    .log_addr(log_addr),
    .log_wdata(log_wdata)
  );

  // Checkpoints
  hy_checkpoint u_checkpoint (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rdr_valid(rdr_valid),
    .rdr_kind(rdr_target.kind),
    .rdr_index(rdr_target.ckpt_idx),
    .redirect(redirect),
    .lookup_pointer(lookup_pointer),
    .apply_valid(apply_valid),
    .apply_kind(apply_kind),
    .apply_index(apply_index),
    .apply_seq(apply_seq),
    .apply_head(apply_head),
    .head_seq(head_seq),
    .tail_seq(tail_seq),
    .tail_moved(tail_moved),
    .out_base_pos(out_base_pos),
    .out_base_seq(out_base_seq),
    .rn_present(rn_count != '0),
    .ckpt_take(ckpt_take),
    .ckpt_avail(ckpt_avail),
    .ckpt_next(ckpt_next),
    .ckpt_wr_valid(ckpt_wr_valid),
    .ckpt_wr_idx(ckpt_wr_idx),
    .ckpt_wr_map(ckpt_wr_map),
    .ckpt_wr_ptr(ckpt_wr_ptr),
    .restore_valid(restore_valid),
    .restore_map(restore_map),
    .restore_head(restore_head),
    .checkpoint_busy(checkpoint_busy),
    .checkpoint_empty(checkpoint_empty),
    .ckpt_ce(ckpt_ce),
    .ckpt_we(ckpt_we),
    .ckpt_addr(ckpt_addr),
    .ckpt_wdata(ckpt_wdata),
    .ckpt_rdata(ckpt_rdata)
  );

  // Idle for the memory test
  assign recovery_idle = !recovery_busy && log_free == COUNT_BITS'(LOG_DEPTH) && checkpoint_empty;

endmodule
