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
  input  logic [LOG_PTR_BITS-1:0]          restore_head,
  output logic                             apply_valid,
  output logic                             apply_kind,
  output logic [CKPT_IDX_BITS-1:0]         apply_index,
  output logic [LOG_PTR_BITS-1:0]          apply_head,
  output logic [SEQ_BITS-1:0]              apply_seq,
  output logic [2:0]                       apply_choice,
  output logic [2:0][COUNT_BITS-1:0]       apply_squash_from,
  output logic [2:0][COUNT_BITS-1:0]       apply_squash_back,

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
  logic [1:0][SEQ_BITS-1:0]        apply_step_q;
  logic [LOG_PTR_BITS-1:0]         apply_log_head_q;
  logic                            apply_valid_clk;
  logic                            apply_data_clk;

  logic [SEQ_BITS-1:0]             east_step;
  logic [LOG_PTR_BITS-1:0]         east_log_head;
  logic                            wrap;
  logic [2:0]                      choice;
  logic [2:0][COUNT_BITS-1:0]      squash_from;
  logic [2:0][COUNT_BITS-1:0]      squash_back;
  logic [2:0][COUNT_BITS-1:0]      squash_choice;
  logic [COUNT_BITS-1:0]           squashed;
  logic [LOG_PTR_BITS-1:0]         new_pos;
  logic [1:0][SEQ_BITS-1:0]        log_seq;
  logic [SEQ_BITS-1:0]             new_seq;
  logic                            restore_kind;
  logic                            rn_present;

  logic [ROW_BITS-1:0]             position_row_q;
  logic [LANE_BITS-1:0]            position_lane_q;
  logic [COUNT_BITS-1:0]           walk_left_q;
  logic [COUNT_BITS-1:0]           plain_left_q;
  logic                            issue_valid_q;
  logic [ROW_BITS-1:0]             issue_row_q;
  logic                            data_valid_q;
  logic [ROW_BITS-1:0]             data_row_q;
  logic                            walk_enable;
  logic                            walk_clk;

  logic [ROW_BITS-1:0]             top_row;
  logic [LANE_COUNT_BITS-1:0]      lanes_below;
  logic [LANE_COUNT_BITS-1:0]      take;
  logic [LANE_COUNT_BITS-1:0]      plain_take;
  logic [LANE_COUNT_BITS-1:0]      walk_low;
  logic [LANE_COUNT_BITS-1:0]      plain_low;
  logic                            room;
  logic                            hit;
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
  logic [COUNT_BITS-1:0]           walk_left_moved;
  logic [2:0][COUNT_BITS-1:0]      walk_left_kept;
  logic                            walk_left_ends;
  logic [COUNT_BITS-1:0]           walk_left_applied;
  logic [COUNT_BITS-1:0]           plain_left_next;
  logic [COUNT_BITS-1:0]           plain_left_moved;
  logic [COUNT_BITS-1:0]           walk_left_below;
  logic [COUNT_BITS-1:0]           plain_left_below;
  logic [1:0][COUNT_BITS-1:0]      left_after;
  logic [1:0][LANE_BITS-1:0]       lane_after;
  logic [1:0][ROW_BITS-1:0]        next_top_row;
  logic [1:0][LANE_COUNT_BITS-1:0] next_lanes_below;
  logic [1:0]                      in_flight;
  logic [1:0]                      row_request;
  logic [1:0][ROW_BITS-1:0]        row_choice;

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

  // Precompute the log redirect's step back from the head
  // The step is the new head as an unwrapped count (log_pos, or log_pos + 1 for a survivor), kept also less
  // LOG_DEPTH for a target at or above the head, so the apply cycle only compares and adds.
  assign east_step = SEQ_BITS'(east_target_q.log_pos) + SEQ_BITS'(east_target_q.ckpt_idx[0]);
  assign east_log_head = east_step == SEQ_BITS'(LOG_DEPTH) ? '0 : LOG_PTR_BITS'(east_step);

  always_ff @(posedge apply_data_clk) begin
    apply_target_q <= east_target_q;
    apply_pointer_q <= lookup_pointer;
    apply_step_q[0] <= east_step;
    apply_step_q[1] <= east_step - SEQ_BITS'(LOG_DEPTH);
    apply_log_head_q <= east_log_head;
  end

  // Find the new head and the squashed count
  // Both are measured back from the head, so a full log gives 0 or LOG_DEPTH without ambiguity. The
  // squashed count leaves here as two operands for each of a checkpoint, a log target below the head
  // and one at or above it, so that every user forms all three sums and chooses one late.
  assign restore_kind = apply_target_q.kind == RDR_CHECKPOINT;
  assign wrap = head_pos <= apply_target_q.log_pos;
  assign choice = {!restore_kind && wrap, !restore_kind && !wrap, restore_kind};
  assign squash_from[0] = COUNT_BITS'(head_seq);
  assign squash_back[0] = COUNT_BITS'(apply_pointer_q);
  assign squash_from[1] = COUNT_BITS'(head_pos);
  assign squash_back[1] = COUNT_BITS'(apply_step_q[0]);
  assign squash_from[2] = COUNT_BITS'(head_pos);
  assign squash_back[2] = COUNT_BITS'(apply_step_q[1]);

  always_comb begin
    squashed = '0;
    for (int option = 0; option < 3; option++) begin
      squash_choice[option] = squash_from[option] - squash_back[option];
      squashed = squashed | (squash_choice[option] & {COUNT_BITS{choice[option]}});
    end
  end

  // Form the new head
  // A restored head position comes from the pointer bits of the snapshot row, which the macros deliver
  // in this cycle. A log redirect's sequence number is the head's less its position plus the step.
  assign log_seq[0] = split_sum(head_seq, ~SEQ_BITS'(head_pos), apply_step_q[0], 1'b1);
  assign log_seq[1] = split_sum(head_seq, ~SEQ_BITS'(head_pos), apply_step_q[1], 1'b1);
  assign new_pos = restore_kind ? restore_head : apply_log_head_q;
  assign new_seq = restore_kind ? apply_pointer_q : log_seq[wrap];

  assign apply_valid = apply_valid_q;
  assign apply_kind = apply_target_q.kind;
  assign apply_index = apply_target_q.ckpt_idx;
  assign apply_head = new_pos;
  assign apply_seq = new_seq;
  assign apply_choice = choice;
  assign apply_squash_from = squash_from;
  assign apply_squash_back = squash_back;

  // Row under the walk position
  // The position is the oldest walked entry so far, and the walk ends after walk_left_q more. The
  // youngest plain_left_q of them keep their mapping, and the older ones need undo.
  assign top_row = position_lane_q == '0 ? position_row_q - 1'b1 : position_row_q;
  assign lanes_below = position_lane_q == '0 ? LANES : {1'b0, position_lane_q};
  assign take = walk_left_q < COUNT_BITS'(lanes_below) ? LANE_COUNT_BITS'(walk_left_q) : lanes_below;
  assign plain_take = plain_left_q < COUNT_BITS'(lanes_below) ? LANE_COUNT_BITS'(plain_left_q) : lanes_below;
  assign walk_low = lanes_below - take;
  assign plain_low = lanes_below - plain_take;

  // Capture a row that arrives for the walk position
  // Every count and address below is formed for both outcomes and chosen by capture at the end, because
  // walk_ready arrives late from the datapath. No row is captured in a cycle that applies a redirect, to
  // keep the squashed sums apart from the capture, and the row is read again.
  assign consumed = (|walk_valid_q) && walk_ready;
  assign room = !(|walk_valid_q) || walk_ready;
  assign hit = data_valid_q && data_row_q == top_row && walk_left_q != '0 && !apply_valid_q;
  assign capture = hit && room;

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
  assign rn_present = rn_count != '0;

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
  end

  // Take a captured row off the counts
  // A capture takes the whole count when it is at most lanes_below and lanes_below otherwise, so the
  // differences are formed without waiting for that compare. The plain count never exceeds the walk count,
  // so its take is bounded by lanes_below alone.
  assign walk_left_below = walk_left_q - COUNT_BITS'(lanes_below);
  assign plain_left_below = plain_left_q - COUNT_BITS'(lanes_below);
  assign walk_left_ends = walk_left_q <= COUNT_BITS'(lanes_below);
  assign walk_left_moved = walk_left_ends ? '0 : walk_left_below;
  assign plain_left_moved = plain_left_q <= COUNT_BITS'(lanes_below) ? '0 : plain_left_below;

  // Add a redirect's squashed entries for every option
  always_comb begin
    walk_left_applied = '0;
    for (int option = 0; option < 3; option++) begin
      walk_left_kept[option] = COUNT_BITS'(split_sum(SEQ_BITS'(walk_left_q), SEQ_BITS'(squash_from[option]),
                                                     ~SEQ_BITS'(squash_back[option]), 1'b1));
      walk_left_applied = walk_left_applied | (walk_left_kept[option] & {COUNT_BITS{choice[option]}});
    end
  end

  always_comb begin
    if (apply_valid_q) begin
      walk_left_next = walk_left_applied;
    end else begin
      walk_left_next = capture ? walk_left_moved : walk_left_q;
    end
    if (apply_valid_q && restore_kind) begin
      plain_left_next = walk_left_next;
    end else begin
      plain_left_next = capture ? plain_left_moved : plain_left_q;
    end
  end

  // Choose the next row to read
  // The row now being read is assumed to be captured, so the walk reads one row per cycle; a row
  // that can't be captured is read again. Rename never advances while the walk has entries left,
  // so the position seen here ignores rn_enter. Index 1 assumes a capture in this cycle.
  assign left_after[0] = walk_left_q;
  assign left_after[1] = walk_left_moved;
  assign lane_after[0] = position_lane_q;
  assign lane_after[1] = LANE_BITS'(lanes_below - take);

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      if (outcome == 0) begin
        next_top_row[outcome] = top_row;
      end else begin
        next_top_row[outcome] = lane_after[outcome] == '0 ? top_row - 1'b1 : top_row;
      end
      next_lanes_below[outcome] = lane_after[outcome] == '0 ? LANES : {1'b0, lane_after[outcome]};
      in_flight[outcome] = issue_valid_q && issue_row_q == next_top_row[outcome];
      row_request[outcome] = left_after[outcome] != '0
                             && (!in_flight[outcome] || left_after[outcome] > COUNT_BITS'(next_lanes_below[outcome]));
      row_choice[outcome] = in_flight[outcome] ? next_top_row[outcome] - 1'b1 : next_top_row[outcome];
    end
  end

  // Read in the apply cycle whatever the squashed count, to keep that sum off the macro enables
  // A row that is read with nothing left to walk is never captured.
  assign read_request = apply_valid_q || row_request[capture];
  assign read_row = row_choice[capture];

  // A read can follow only a redirect or a walk in progress
  assign walk_active = apply_valid_q | (walk_left_q != '0);

  assign walk_enable = rst | rn_present | apply_valid_q | (walk_left_q != '0) | issue_valid_q | data_valid_q;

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
      plain_left_q <= '0;
      issue_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      position_row_q <= position_row_next;
      position_lane_q <= position_lane_next;
      walk_left_q <= walk_left_next;
      plain_left_q <= plain_left_next;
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
  // Clock on a row arriving or entries held, a superset of capture and consumed without walk_ready
  assign output_enable = rst | hit | (|walk_valid_q) | (apply_valid_q && restore_kind);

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
      walk_undo_q <= undone & has_destination;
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
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rn_enter |-> !rn_hold && !rn_squash && walk_left_q == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(capture && rn_enter));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    apply_valid_q |-> squashed <= LOG_SIZE - log_free);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    apply_valid_q && !restore_kind |-> COUNT_BITS'(apply_target_q.log_pos) < LOG_SIZE);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) plain_left_q <= walk_left_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) walk_left_moved == walk_left_q - COUNT_BITS'(take));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    plain_take == (plain_left_q < COUNT_BITS'(take) ? LANE_COUNT_BITS'(plain_left_q) : take));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    walk_left_q == '0 && !apply_valid_q |-> COUNT_BITS'(position_row_q) * COUNT_BITS'(W)
    + COUNT_BITS'(position_lane_q) == COUNT_BITS'(head_pos));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) capture |-> (spare_set & walked) == '0);

  // Rename is held while the walk register has entries, so the datapath's walk_ready can ignore RD
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (|walk_valid_q) |-> rn_hold);

  // Cross-check the precomputed head arithmetic against the plain formulas
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    apply_valid_q && restore_kind |-> restore_head == position_minus(head_pos, squashed));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    apply_valid_q && !restore_kind |-> squashed == COUNT_BITS'(position_minus(head_pos,
    COUNT_BITS'(apply_target_q.log_pos) + 1'b1)) + COUNT_BITS'(!apply_target_q.ckpt_idx[0]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    apply_valid_q && !restore_kind |-> new_seq == head_seq - SEQ_BITS'(squashed));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    apply_valid_q |-> walk_left_applied == walk_left_q + squashed);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    apply_valid_q && !restore_kind |-> new_pos == position_minus(head_pos, squashed));

endmodule
