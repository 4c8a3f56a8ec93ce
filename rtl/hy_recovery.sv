// Redirect and walk
module hy_recovery
  import hy_pkg::*, hy_recovery_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // East edge
  input  logic                             rdr_valid,
  input  rdr_target_t                      rdr_target,

  // Squash and hold
  output logic                             fe_squash,
  output logic                             rn_squash,
  output logic                             rn_hold,
  output logic                             recovery_busy,

  // Rename
  input  logic                             rn_enter,
  input  logic [ENTER_BITS-1:0]            rn_count,

  // Log pointers
  input  logic [LOG_PTR_BITS-1:0]          head_pos,
  input  logic [SEQ_BITS-1:0]              head_seq,
  input  logic [COUNT_BITS-1:0]            log_free,
  output logic [ROW_BITS-1:0]              write_row,
  output logic [LANE_BITS-1:0]             write_lane,

  // Redirect stages
  output logic                             redirect,
  input  logic [SEQ_BITS-1:0]              lookup_pointer,
  input  logic                             checkpoint_busy,
  output logic                             apply_valid,
  output logic                             apply_kind,
  output logic [CKPT_IDX_BITS-1:0]         apply_index,
  output logic [LOG_PTR_BITS-1:0]          apply_head,
  output logic [SEQ_BITS-1:0]              apply_seq,
  output logic [COUNT_BITS-1:0]            apply_squashed,

  // Log reads
  output logic                             read_request,
  output logic                             walk_active,
  output logic [ROW_BITS-1:0]              read_row,
  input  logic                             write_busy,
  input  logic [W-1:0][MACRO_WIDTH-1:0]    log_rdata,

  // Walked entries
  output logic [W-1:0]                     walk_valid,
  output logic [W-1:0][1:0]                walk_cls,
  output logic [W-1:0][4:0]                walk_arch,
  output logic [W-1:0][TAG_BITS-1:0]       walk_new_tag,
  output logic [W-1:0][TAG_BITS-1:0]       walk_old_tag,
  output logic [W-1:0]                     walk_elim,
  output logic [W-1:0]                     walk_undo,
  input  logic                             walk_ready
);

  logic                            east_valid_q;
  rdr_target_t                     east_target_q;
  logic                            east_valid_clk;
  logic                            east_data_clk;

  logic                            apply_valid_q;
  rdr_target_t                     apply_target_q;
  logic [SEQ_BITS-1:0]             apply_pointer_q;
  logic                            apply_valid_clk;
  logic                            apply_data_clk;

  logic [LOG_PTR_BITS-1:0]         log_back;
  logic [COUNT_BITS-1:0]           squashed;
  logic [LOG_PTR_BITS-1:0]         new_pos;
  logic [SEQ_BITS-1:0]             new_seq;
  logic                            restore_kind;

  logic [ROW_BITS-1:0]             position_row_q;
  logic [LANE_BITS-1:0]            position_lane_q;
  logic [COUNT_BITS-1:0]           walk_left_q;
  logic [COUNT_BITS-1:0]           undo_left_q;
  logic                            issue_valid_q;
  logic [ROW_BITS-1:0]             issue_row_q;
  logic                            data_valid_q;
  logic [ROW_BITS-1:0]             data_row_q;
  logic                            walk_enable;
  logic                            walk_clk;

  logic [ROW_BITS-1:0]             top_row;
  logic [LANE_COUNT_BITS-1:0]      lanes_below;
  logic [LANE_COUNT_BITS-1:0]      take;
  logic [COUNT_BITS-1:0]           plain_left;
  logic [LANE_COUNT_BITS-1:0]      plain_take;
  logic [LANE_COUNT_BITS-1:0]      walk_low;
  logic [LANE_COUNT_BITS-1:0]      plain_low;
  logic                            room;
  logic                            capture;
  logic                            consumed;
  logic [W-1:0]                    walked;
  logic [W-1:0]                    undone;
  logic [W-1:0]                    has_destination;
  logic [W-1:0]                    spare_set;
  log_entry_t [W-1:0]              read_entry;

  logic [ROW_BITS-1:0]             position_row_next;
  logic [LANE_BITS-1:0]            position_lane_next;
  logic [LANE_COUNT_BITS-1:0]      lane_sum;
  logic [COUNT_BITS-1:0]           walk_left_next;
  logic [COUNT_BITS-1:0]           undo_left_next;
  logic [COUNT_BITS-1:0]           undo_after;
  logic [ROW_BITS-1:0]             walk_row_next;
  logic [LANE_BITS-1:0]            walk_lane_next;
  logic [ROW_BITS-1:0]             next_top_row;
  logic [LANE_COUNT_BITS-1:0]      next_lanes_below;
  logic                            in_flight;

  logic [W-1:0]                    walk_valid_q;
  logic [W-1:0]                    walk_undo_q;
  logic [W-1:0][1:0]               walk_cls_q;
  logic [W-1:0][4:0]               walk_arch_q;
  logic [W-1:0][TAG_BITS-1:0]      walk_new_tag_q;
  logic [W-1:0][TAG_BITS-1:0]      walk_old_tag_q;
  logic [W-1:0]                    walk_elim_q;
  logic                            output_enable;
  logic                            output_clk;
  logic                            entry_clk;
  logic                            hold_q;
  logic                            hold_clk;

  // East register
  hy_clock_gate u_east_valid_gate (
    .clk(clk),
    .enable(rst | rdr_valid | east_valid_q),
    .test_enable(scan_en),
    .gated_clk(east_valid_clk)
  );

  always_ff @(posedge east_valid_clk) begin
    if (rst) begin
      east_valid_q <= 1'b0;
    end else begin
      east_valid_q <= rdr_valid;
    end
  end

  hy_clock_gate u_east_data_gate (
    .clk(clk),
    .enable(rdr_valid),
    .test_enable(scan_en),
    .gated_clk(east_data_clk)
  );

  always_ff @(posedge east_data_clk) begin
    east_target_q <= rdr_target;
  end

  assign fe_squash = east_valid_q;
  assign rn_squash = east_valid_q;
  assign redirect = east_valid_q;

  // Apply register
  // The pointer of the named checkpoint is read in the squash cycle and used in the next, which
  // keeps the 64-way read apart from the head arithmetic.
  hy_clock_gate u_apply_valid_gate (
    .clk(clk),
    .enable(rst | east_valid_q | apply_valid_q),
    .test_enable(scan_en),
    .gated_clk(apply_valid_clk)
  );

  always_ff @(posedge apply_valid_clk) begin
    if (rst) begin
      apply_valid_q <= 1'b0;
    end else begin
      apply_valid_q <= east_valid_q;
    end
  end

  hy_clock_gate u_apply_data_gate (
    .clk(clk),
    .enable(east_valid_q),
    .test_enable(scan_en),
    .gated_clk(apply_data_clk)
  );

  always_ff @(posedge apply_data_clk) begin
    apply_target_q <= east_target_q;
    apply_pointer_q <= lookup_pointer;
  end

  // Find the new head and the squashed count
  // Both are measured back from the head, so a full log gives 0 or LOG_DEPTH without ambiguity.
  assign restore_kind = apply_target_q.kind == RDR_CHECKPOINT;
  assign log_back = position_minus(head_pos, COUNT_BITS'(apply_target_q.log_pos) + 1'b1);

  always_comb begin
    if (restore_kind) begin
      squashed = COUNT_BITS'(head_seq - apply_pointer_q);
      new_pos = position_minus(head_pos, squashed);
      new_seq = apply_pointer_q;
    end else begin
      squashed = COUNT_BITS'(log_back) + COUNT_BITS'(!apply_target_q.ckpt_idx[0]);
      if (apply_target_q.ckpt_idx[0]) begin
        new_pos = position_plus(apply_target_q.log_pos, COUNT_BITS'(1));
      end else begin
        new_pos = apply_target_q.log_pos;
      end
      new_seq = head_seq - SEQ_BITS'(squashed);
    end
  end

  assign apply_valid = apply_valid_q;
  assign apply_kind = apply_target_q.kind;
  assign apply_index = apply_target_q.ckpt_idx;
  assign apply_head = new_pos;
  assign apply_seq = new_seq;
  assign apply_squashed = squashed;

  // Row under the walk position
  // The position is the oldest walked entry so far, and the walk ends after walk_left_q more.
  assign top_row = position_lane_q == '0 ? position_row_q - 1'b1 : position_row_q;
  assign lanes_below = position_lane_q == '0 ? LANES : {1'b0, position_lane_q};
  assign take = walk_left_q < COUNT_BITS'(lanes_below) ? LANE_COUNT_BITS'(walk_left_q) : lanes_below;
  assign plain_left = walk_left_q - undo_left_q;
  assign plain_take = plain_left < COUNT_BITS'(take) ? LANE_COUNT_BITS'(plain_left) : take;
  assign walk_low = lanes_below - take;
  assign plain_low = lanes_below - plain_take;

  // Capture a row that arrives for the walk position
  assign consumed = (|walk_valid_q) && walk_ready;
  assign room = !(|walk_valid_q) || walk_ready;
  assign capture = data_valid_q && data_row_q == top_row && walk_left_q != '0 && room;

  always_comb begin
    for (int lane = 0; lane < W; lane++) begin
      read_entry[lane] = log_entry_t'(log_rdata[lane]);
      has_destination[lane] = read_entry[lane].cls != CLS_NONE;
      spare_set[lane] = read_entry[lane].spare != 2'b00;
      walked[lane] = LANE_COUNT_BITS'(lane) >= walk_low && LANE_COUNT_BITS'(lane) < lanes_below;
      undone[lane] = walked[lane] && LANE_COUNT_BITS'(lane) < plain_low;
    end
  end

  // Move the walk position and counts
  always_comb begin
    position_row_next = position_row_q;
    position_lane_next = position_lane_q;
    lane_sum = {1'b0, position_lane_q} + LANE_COUNT_BITS'(rn_count);
    if (capture) begin
      position_row_next = top_row;
      position_lane_next = LANE_BITS'(lanes_below - take);
    end else if (rn_enter) begin
      if (lane_sum >= LANES) begin
        position_lane_next = LANE_BITS'(lane_sum - LANES);
        position_row_next = position_row_q + 1'b1;
      end else begin
        position_lane_next = LANE_BITS'(lane_sum);
      end
    end

    walk_left_next = walk_left_q - (capture ? COUNT_BITS'(take) : '0) + (apply_valid_q ? squashed : '0);
    undo_after = undo_left_q - (capture ? COUNT_BITS'(take - plain_take) : '0);
    if (apply_valid_q && restore_kind) begin
      undo_left_next = '0;
    end else if (apply_valid_q) begin
      undo_left_next = undo_after + squashed;
    end else begin
      undo_left_next = undo_after;
    end
  end

  // Choose the next row to read
  // The row now being read is assumed to be captured, so the walk reads one row per cycle; a row
  // that can't be captured is read again. Rename never advances while the walk has entries left,
  // so the position seen here ignores rn_enter.
  assign walk_row_next = capture ? top_row : position_row_q;
  assign walk_lane_next = capture ? LANE_BITS'(lanes_below - take) : position_lane_q;
  assign next_top_row = walk_lane_next == '0 ? walk_row_next - 1'b1 : walk_row_next;
  assign next_lanes_below = walk_lane_next == '0 ? LANES : {1'b0, walk_lane_next};
  assign in_flight = issue_valid_q && issue_row_q == next_top_row;
  assign read_request = walk_left_next != '0 && (!in_flight || walk_left_next > COUNT_BITS'(next_lanes_below));
  assign read_row = in_flight ? next_top_row - 1'b1 : next_top_row;

  // A read can follow only a redirect or a walk in progress
  assign walk_active = apply_valid_q | (walk_left_q != '0);

  assign walk_enable = rst | rn_enter | apply_valid_q | (walk_left_q != '0) | issue_valid_q | data_valid_q;

  hy_clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_enable),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      position_row_q <= '0;
      position_lane_q <= '0;
      walk_left_q <= '0;
      undo_left_q <= '0;
      issue_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      position_row_q <= position_row_next;
      position_lane_q <= position_lane_next;
      walk_left_q <= walk_left_next;
      undo_left_q <= undo_left_next;
      issue_valid_q <= read_request && !write_busy;
      data_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge walk_clk) begin
    issue_row_q <= read_row;
    data_row_q <= issue_row_q;
  end

  assign write_row = position_row_q;
  assign write_lane = position_lane_q;

  // Walk register
  // A checkpoint restore replaces every map entry, so entries held here lose their undo.
  assign output_enable = rst | capture | consumed | (apply_valid_q && restore_kind);

  hy_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      walk_valid_q <= '0;
      walk_undo_q <= '0;
    end else if (capture) begin
      walk_valid_q <= walked & has_destination;
      walk_undo_q <= undone & has_destination & ~{W{apply_valid_q && restore_kind}};
    end else begin
      if (consumed) begin
        walk_valid_q <= '0;
        walk_undo_q <= '0;
      end
      if (apply_valid_q && restore_kind) begin
        walk_undo_q <= '0;
      end
    end
  end

  hy_clock_gate u_entry_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int lane = 0; lane < W; lane++) begin
      walk_cls_q[lane] <= read_entry[lane].cls;
      walk_arch_q[lane] <= read_entry[lane].arch;
      walk_new_tag_q[lane] <= read_entry[lane].new_tag;
      walk_old_tag_q[lane] <= read_entry[lane].old_tag;
      walk_elim_q[lane] <= read_entry[lane].elim;
    end
  end

  assign walk_cls = walk_cls_q;
  assign walk_arch = walk_arch_q;
  assign walk_new_tag = walk_new_tag_q;
  assign walk_old_tag = walk_old_tag_q;
  assign walk_elim = walk_elim_q;

  assign walk_valid = walk_valid_q;
  assign walk_undo = walk_undo_q;

  // Hold rename until every squashed entry has been handed over
  // The hold is registered and so falls one cycle late. It rises one cycle late too, in the squash
  // cycle, where rn_squash already stops rename.
  assign recovery_busy = east_valid_q | apply_valid_q | (walk_left_q != '0) | (|walk_valid_q) | checkpoint_busy;

  hy_clock_gate u_hold_gate (
    .clk(clk),
    .enable(rst | recovery_busy | hold_q),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= recovery_busy;
    end
  end

  assign rn_hold = hold_q;

  // Protocol checks
  assert property (@(posedge clk) disable iff (rst) rn_enter |-> !rn_hold && !rn_squash && walk_left_q == '0);
  assert property (@(posedge clk) disable iff (rst) !(capture && rn_enter));
  assert property (@(posedge clk) disable iff (rst)
    apply_valid_q |-> squashed <= LOG_SIZE - log_free);
  assert property (@(posedge clk) disable iff (rst)
    apply_valid_q && !restore_kind |-> COUNT_BITS'(apply_target_q.log_pos) < LOG_SIZE);
  assert property (@(posedge clk) disable iff (rst) undo_left_q <= walk_left_q);
  assert property (@(posedge clk) disable iff (rst)
    walk_left_q == '0 && !apply_valid_q |-> COUNT_BITS'(position_row_q) * COUNT_BITS'(W)
    + COUNT_BITS'(position_lane_q) == COUNT_BITS'(head_pos));
  assert property (@(posedge clk) disable iff (rst) capture |-> (spare_set & walked) == '0);

endmodule
