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
  input  logic [COUNT_BITS-1:0]            apply_squashed,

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
  assign commit_count = COUNT_BITS'(cmt_count);

  // Head, tail and free count
  assign pointer_enable = rst | rn_enter | apply_valid | (cmt_count != 4'd0) | tail_moved_q;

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
    end else begin
      if (apply_valid) begin
        head_pos_q <= apply_head;
        head_seq_q <= apply_seq;
      end else if (rn_enter) begin
        head_pos_q <= position_plus(head_pos_q, enter_count);
        head_seq_q <= head_seq_q + SEQ_BITS'(enter_count);
      end
      tail_seq_q <= tail_seq_q + SEQ_BITS'(commit_count);
      tail_moved_q <= cmt_count != 4'd0;
      free_q <= free_q + commit_count - enter_count + (apply_valid ? apply_squashed : '0);
    end
  end

  assign log_head = head_pos_q;
  assign log_free = free_q;
  assign head_seq = head_seq_q;
  assign tail_seq = tail_seq_q;
  assign tail_moved = tail_moved_q;

  // Group in RN
  assign stage1_enable = rst | rn_enter | stage1_valid_q;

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

  assert property (@(posedge clk) disable iff (rst) log_wr_valid == expected_valid);
  assert property (@(posedge clk) disable iff (rst) stage2_valid_q |-> log_wr_pos == expected_pos);
  assert property (@(posedge clk) disable iff (rst) rn_enter |-> rn_count != '0 && LANE_COUNT_BITS'(rn_count) <= LANES);
  assert property (@(posedge clk) disable iff (rst) rn_enter |-> !apply_valid);
  assert property (@(posedge clk) disable iff (rst) rn_enter |-> enter_count <= free_q);
  assert property (@(posedge clk) disable iff (rst) cmt_count <= 4'd8);
  assert property (@(posedge clk) disable iff (rst) head_seq_q - tail_seq_q == SEQ_BITS'(LOG_SIZE - free_q));

endmodule
