// Rename log
module hy_rename_log
  import hy_pkg::*, hy_recovery_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // Rename and commit
  input  logic                             rn_enter,
  input  logic [ENTER_BITS-1:0]            rn_count,
  input  logic [3:0]                       cmt_count,
  output logic [LOG_PTR_BITS-1:0]          log_head,
  output logic [COUNT_BITS-1:0]            log_free,
  output logic [SEQ_BITS-1:0]              head_seq,
  output logic [SEQ_BITS-1:0]              tail_seq,
  output logic                             tail_moved,

  // Row and lane of the head, kept by the walk
  input  logic [ROW_BITS-1:0]              write_row,
  input  logic [LANE_BITS-1:0]             write_lane,

  // Redirect
  input  logic                             apply_valid,
  input  logic [LOG_PTR_BITS-1:0]          apply_head,
  input  logic [SEQ_BITS-1:0]              apply_seq,
  input  logic [2:0]                       apply_choice,
  input  logic [2:0][COUNT_BITS-1:0]       apply_squash_from,
  input  logic [2:0][COUNT_BITS-1:0]       apply_squash_back,

  // Walk reads
  input  logic                             read_request,
  input  logic                             walk_active,
  input  logic [ROW_BITS-1:0]              read_row,
  output logic                             write_busy,

  // Group in OUT
  input  logic [W-1:0]                     log_wr_valid,
  input  logic [W-1:0][LOG_PTR_BITS-1:0]   log_wr_pos,
  input  logic [W-1:0][MACRO_WIDTH-1:0]    log_wr_entry,
  output logic [LOG_PTR_BITS-1:0]          out_base_pos,
  output logic [SEQ_BITS-1:0]              out_base_seq,

  // Log macros
  output logic [W-1:0]                     log_ce,
  output logic                             log_we,
  output logic [W-1:0][ROW_BITS-1:0]       log_addr,
  output logic [W-1:0][MACRO_WIDTH-1:0]    log_wdata
);

  logic [LOG_PTR_BITS-1:0]      head_pos_q;
  logic [SEQ_BITS-1:0]          head_seq_q;
  logic [SEQ_BITS-1:0]          tail_seq_q;
  logic [COUNT_BITS-1:0]        free_q;
  logic                         tail_moved_q;
  logic [COUNT_BITS-1:0]        enter_count;
  logic [COUNT_BITS-1:0]        commit_count;
  logic                         rn_present;
  logic [LOG_PTR_BITS-1:0]      head_pos_entered;
  logic [SEQ_BITS-1:0]          head_seq_entered;
  logic [COUNT_BITS-1:0]        free_kept;
  logic [COUNT_BITS-1:0]        free_entered;
  logic [2:0][COUNT_BITS-1:0]   free_applied;
  logic [3:0]                   commit_q;
  logic                         commit_clk;
  logic [COUNT_BITS-1:0]        held_q;
  logic [3:0]                   seq_low_sum;
  logic [SEQ_BITS-4:0]          seq_high_next;
  logic [COUNT_BITS-1:0]        free_next;
  logic                         pointer_enable;
  logic                         pointer_clk;

  logic                         stage1_valid_q;
  logic [ROW_BITS-1:0]          stage1_row_q;
  logic [LANE_BITS-1:0]         stage1_lane_q;
  logic [ENTER_BITS-1:0]        stage1_count_q;
  logic [LOG_PTR_BITS-1:0]      stage1_pos_q;
  logic [SEQ_BITS-1:0]          stage1_seq_q;
  logic                         stage1_enable;
  logic                         stage1_clk;

  logic                         stage2_valid_q;
  logic [LANE_BITS-1:0]         stage2_lane_q;
  logic [ENTER_BITS-1:0]        stage2_count_q;
  logic [LOG_PTR_BITS-1:0]      stage2_pos_q;
  logic [SEQ_BITS-1:0]          stage2_seq_q;
  logic                         stage2_enable;
  logic                         stage2_clk;

  logic [W-1:0]                 macro_ce_q;
  logic                         macro_we_q;
  logic [W-1:0][ROW_BITS-1:0]   macro_addr_q;
  logic [W-1:0]                 macro_ce_next;
  logic [W-1:0][ROW_BITS-1:0]   macro_addr_next;
  logic [W-1:0]                 expected_valid;
  logic [W-1:0][LOG_PTR_BITS-1:0] expected_pos;
  logic                         macro_enable;
  logic                         macro_clk;

  assign enter_count = rn_enter ? COUNT_BITS'(rn_count) : '0;
  assign commit_count = COUNT_BITS'(commit_q);

  // Head, tail and free count
  // The sums assume the group in RD enters, since its count is known from the RD register, and rn_enter
  // only selects at the end. The clocks run whenever a group is in RD, a superset of rn_enter. The commit
  // count is registered first and moves the tail one cycle late, to keep its adder tree out of these sums.
  // A commit that meets an applied redirect is held and added in the next cycle without one, which keeps
  // it out of the redirect's sum. Only live entries commit, so the held count stays below LOG_DEPTH.
  assign rn_present = rn_count != '0;
  assign pointer_enable = rst | rn_present | apply_valid | (commit_q != 4'd0) | (held_q != '0) | tail_moved_q;

  hy_clock_gate u_commit_gate (
    .clk(clk),
    .enable(rst | (cmt_count != 4'd0) | (commit_q != 4'd0)),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (rst) begin
      commit_q <= 4'd0;
    end else begin
      commit_q <= cmt_count;
    end
  end

  assign head_pos_entered = position_plus(head_pos_q, COUNT_BITS'(rn_count));
  assign free_kept = COUNT_BITS'(split_sum(SEQ_BITS'(free_q), SEQ_BITS'(commit_count), SEQ_BITS'(held_q), 1'b0));
  assign free_entered = COUNT_BITS'(split_sum(SEQ_BITS'(free_q), SEQ_BITS'(commit_count), ~SEQ_BITS'(rn_count),
                                              1'b1));

  // Select the upper sequence bits by the carry of the lower three
  assign seq_low_sum = {1'b0, head_seq_q[2:0]} + 4'(rn_count);
  assign seq_high_next = head_seq_q[SEQ_BITS-1:3] + 1'b1;
  assign head_seq_entered = {seq_low_sum[3] ? seq_high_next : head_seq_q[SEQ_BITS-1:3], seq_low_sum[2:0]};

  // Form the redirect's sum for each kind and wrap, and choose one late
  always_comb begin
    for (int choice = 0; choice < 3; choice++) begin
      free_applied[choice] = COUNT_BITS'(split_sum(SEQ_BITS'(free_q), SEQ_BITS'(apply_squash_from[choice]),
                                                   ~SEQ_BITS'(apply_squash_back[choice]), 1'b1));
    end
  end

  always_comb begin
    if (apply_valid) begin
      free_next = '0;
      for (int choice = 0; choice < 3; choice++) begin
        free_next = free_next | (free_applied[choice] & {COUNT_BITS{apply_choice[choice]}});
      end
    end else if (rn_enter) begin
      free_next = free_entered;
    end else begin
      free_next = free_kept;
    end
  end

  hy_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      head_pos_q <= '0;
      head_seq_q <= '0;
      tail_seq_q <= '0;
      free_q <= LOG_SIZE;
      tail_moved_q <= 1'b0;
      held_q <= '0;
    end else begin
      if (apply_valid) begin
        head_pos_q <= apply_head;
        head_seq_q <= apply_seq;
      end else if (rn_enter) begin
        head_pos_q <= head_pos_entered;
        head_seq_q <= head_seq_entered;
      end
      if (apply_valid) begin
        held_q <= held_q + commit_count;
        tail_moved_q <= 1'b0;
      end else begin
        held_q <= '0;
        tail_seq_q <= tail_seq_q + SEQ_BITS'(commit_count) + SEQ_BITS'(held_q);
        tail_moved_q <= commit_q != 4'd0 || held_q != '0;
      end
      free_q <= free_next;
    end
  end

  assign log_head = head_pos_q;
  assign log_free = free_q;
  assign head_seq = head_seq_q;
  assign tail_seq = tail_seq_q;
  assign tail_moved = tail_moved_q;

  // Group in RN
  assign stage1_enable = rst | rn_present | stage1_valid_q;

  hy_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_enable),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= rn_enter;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_row_q <= write_row;
    stage1_lane_q <= write_lane;
    stage1_count_q <= rn_count;
    stage1_pos_q <= head_pos_q;
    stage1_seq_q <= head_seq_q;
  end

  // Group in OUT
  assign stage2_enable = rst | stage1_valid_q | stage2_valid_q;

  hy_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_enable),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_lane_q <= stage1_lane_q;
    stage2_count_q <= stage1_count_q;
    stage2_pos_q <= stage1_pos_q;
    stage2_seq_q <= stage1_seq_q;
  end

  assign out_base_pos = stage2_pos_q;
  assign out_base_seq = stage2_seq_q;

  // Choose the next macro access
  // A write of the group in RN takes the macros in the next cycle, so the walk may not read then.
  assign write_busy = stage1_valid_q;

  always_comb begin
    for (int macro = 0; macro < W; macro++) begin
      if (stage1_valid_q) begin
        macro_ce_next[macro] = {1'b0, lane_offset(LANE_BITS'(macro), stage1_lane_q)} < LANE_COUNT_BITS'(stage1_count_q);
        if (LANE_BITS'(macro) >= stage1_lane_q) begin
          macro_addr_next[macro] = stage1_row_q;
        end else begin
          macro_addr_next[macro] = stage1_row_q + 1'b1;
        end
      end else begin
        macro_ce_next[macro] = read_request;
        macro_addr_next[macro] = read_row;
      end
    end
  end

  // Macro inputs
  assign macro_enable = rst | stage1_valid_q | walk_active | (|macro_ce_q);

  hy_clock_gate u_macro_gate (
    .clk(clk),
    .enable(macro_enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    if (rst) begin
      macro_ce_q <= '0;
      macro_we_q <= 1'b0;
    end else begin
      macro_ce_q <= macro_ce_next;
      macro_we_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge macro_clk) begin
    macro_addr_q <= macro_addr_next;
  end

  assign log_ce = macro_ce_q;
  assign log_we = macro_we_q;
  assign log_addr = macro_addr_q;

  // Rotate the entries of the group onto their macros
  always_comb begin
    for (int macro = 0; macro < W; macro++) begin
      log_wdata[macro] = log_wr_entry[lane_offset(LANE_BITS'(macro), stage2_lane_q)];
    end
  end

  // Check the writes that OUT presents
  always_comb begin
    for (int lane = 0; lane < W; lane++) begin
      expected_valid[lane] = stage2_valid_q && (LANE_COUNT_BITS'(lane) < LANE_COUNT_BITS'(stage2_count_q));
      if (expected_valid[lane]) begin
        expected_pos[lane] = position_plus(stage2_pos_q, COUNT_BITS'(lane));
      end else begin
        expected_pos[lane] = log_wr_pos[lane];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) log_wr_valid == expected_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stage2_valid_q |-> log_wr_pos == expected_pos);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rn_enter |-> rn_count != '0 && LANE_COUNT_BITS'(rn_count) <= LANES);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rn_enter |-> !apply_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rn_enter |-> enter_count <= free_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) cmt_count <= 4'd8);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) apply_valid |-> $onehot(apply_choice));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rn_enter |-> held_q == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_kept == free_q + commit_count + held_q && free_entered == free_q + commit_count - COUNT_BITS'(rn_count));
  for (genvar choice = 0; choice < 3; choice++) begin : g_free_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      apply_valid && apply_choice[choice] |-> free_next == free_q + apply_squash_from[choice] - apply_squash_back[choice]);
  end
  assert property (@(posedge clk) disable iff (rst !== 1'b0) held_q + commit_count <= LOG_SIZE - free_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head_seq_entered == head_seq_q + SEQ_BITS'(rn_count));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head_seq_q - tail_seq_q == SEQ_BITS'(LOG_SIZE - free_q));

endmodule
