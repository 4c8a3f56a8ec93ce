// Commit and walk release
module hy_rename_release
  import hy_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  cmt_slot_t [CMT_SLOTS-1:0]           cmt_free,
  input  logic [W-1:0]                        walk_valid,
  input  logic [W-1:0][1:0]                   walk_cls,
  input  logic [W-1:0][4:0]                   walk_arch,
  input  logic [W-1:0][TAG_BITS-1:0]          walk_new_tag,
  input  logic [W-1:0][TAG_BITS-1:0]          walk_old_tag,
  input  logic [W-1:0]                        walk_undo,
  input  logic                                rename_busy,
  output logic                                walk_ready,
  output logic [3:0]                          cmt_count,
  output logic [CMT_SLOTS-1:0]                release_int,
  output logic [CMT_SLOTS-1:0]                release_vec,
  output logic [CMT_SLOTS-1:0]                release_pred,
  output logic [CMT_SLOTS-1:0][TAG_BITS-1:0]  release_tag,
  output logic [W-1:0]                        undo_en,
  output logic [W-1:0][1:0]                   undo_cls,
  output logic [W-1:0][4:0]                   undo_arch,
  output logic [W-1:0][TAG_BITS-1:0]          undo_tag
);

  logic                       gclk;
  logic                       enable;
  cmt_slot_t [CMT_SLOTS-1:0]  cmt_q;
  logic                       commit_active;
  logic                       walk_has_undo;
  logic                       walk_go;
  logic [CMT_SLOTS-1:0]       slot_valid;
  logic [CMT_SLOTS-1:0][1:0]  slot_cls;
  logic [W-1:0]               undo_want;

  // Capture the commit port
  always_comb begin
    enable = rst;
    for (int s = 0; s < CMT_SLOTS; s++) begin
      enable = enable || cmt_free[s].valid || cmt_q[s].valid;
    end
  end

  hy_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  always_ff @(posedge gclk) begin
    for (int s = 0; s < CMT_SLOTS; s++) begin
      cmt_q[s].valid <= !rst && cmt_free[s].valid;
      cmt_q[s].cls <= cmt_free[s].cls;
      cmt_q[s].old_tag <= cmt_free[s].old_tag;
    end
  end

  // Count the committed micro-ops
  always_comb begin
    cmt_count = '0;
    commit_active = 1'b0;
    for (int s = 0; s < CMT_SLOTS; s++) begin
      cmt_count = cmt_count + 4'(cmt_q[s].valid);
      commit_active = commit_active || (cmt_q[s].valid && cmt_q[s].cls != CLS_NONE);
    end
  end

  // Refuse the walk while commit uses the decoders, or while an undo would meet a group in rename
  assign walk_has_undo = |(walk_valid & walk_undo);
  assign walk_ready = !commit_active && !(walk_has_undo && rename_busy);
  assign walk_go = walk_ready;

  // Share the decoders between commit and the walk
  always_comb begin
    for (int s = 0; s < CMT_SLOTS; s++) begin
      if (commit_active) begin
        slot_valid[s] = cmt_q[s].valid;
        slot_cls[s] = cmt_q[s].cls;
        release_tag[s] = cmt_q[s].old_tag;
      end else if (s < W) begin
        slot_valid[s] = walk_go && walk_valid[s];
        slot_cls[s] = walk_cls[s];
        release_tag[s] = walk_new_tag[s];
      end else begin
        slot_valid[s] = 1'b0;
        slot_cls[s] = CLS_NONE;
        release_tag[s] = '0;
      end
      release_int[s] = slot_valid[s] && slot_cls[s] == CLS_INT;
      release_vec[s] = slot_valid[s] && slot_cls[s] == CLS_VEC;
      release_pred[s] = slot_valid[s] && slot_cls[s] == CLS_PRED;
    end
  end

  // Undo each register from its oldest walked entry
  always_comb begin
    for (int i = 0; i < W; i++) begin
      undo_want[i] = walk_valid[i] && walk_undo[i] && walk_cls[i] != CLS_NONE;
    end
    for (int i = 0; i < W; i++) begin
      undo_en[i] = walk_go && undo_want[i];
      for (int j = 0; j < i; j++) begin
        if (undo_want[j] && walk_cls[j] == walk_cls[i] && walk_arch[j] == walk_arch[i]) begin
          undo_en[i] = 1'b0;
        end
      end
      undo_cls[i] = walk_cls[i];
      undo_arch[i] = walk_arch[i];
      undo_tag[i] = walk_old_tag[i];
    end
  end

endmodule
