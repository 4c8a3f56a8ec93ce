// Dispatch output
module hy_dispatch_out
  import hy_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(W + 1)
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                rn_valid,
  input  logic                                rn_squash,
  input  logic [COUNT_BITS-1:0]               rn_count,
  input  logic [W-1:0]                        rn_lane_valid,
  input  logic [W-1:0]                        rn_elim,
  input  logic [W-1:0]                        rn_ckpt,
  input  logic [W-1:0][4:0]                   rn_dst_arch,
  input  uop_t [W-1:0]                        rn_uop,
  input  logic                                rd_advance,
  input  logic [COUNT_BITS-1:0]               rd_count,
  input  logic [MAP_BITS-1:0]                 map_q,
  input  logic [3:0]                          disp_credit,
  output logic [W-1:0]                        disp_valid,
  output uop_t [W-1:0]                        disp_uop,
  output logic [6:0]                          credits,
  output logic [W-1:0]                        log_wr_valid,
  output logic [W-1:0][LOG_PTR_BITS-1:0]      log_wr_pos,
  output logic [W-1:0][MACRO_WIDTH-1:0]       log_wr_entry,
  output logic                                ckpt_wr_valid,
  output logic [CKPT_IDX_BITS-1:0]            ckpt_wr_idx,
  output logic [MAP_BITS-1:0]                 ckpt_wr_map,
  output logic [LOG_PTR_BITS-1:0]             ckpt_wr_ptr,
  output logic                                out_busy
);

  localparam int ENTRIES = INT_ARCH + VEC_ARCH + PRED_ARCH;

  logic                           gclk;
  logic [W-1:0]                   disp_valid_q;
  logic [W-1:0]                   log_valid_q;
  logic                           ckpt_valid_q;
  uop_t [W-1:0]                   uop_q;
  logic [W-1:0]                   elim_q;
  logic [W-1:0][4:0]              arch_q;
  logic [W-1:0]                   branch_q;
  logic [CKPT_IDX_BITS-1:0]       ckpt_idx_q;
  logic [LOG_PTR_BITS-1:0]        ckpt_ptr_q;
  logic [CKPT_IDX_BITS-1:0]       ckpt_idx_d;
  logic [LOG_PTR_BITS-1:0]        ckpt_ptr_d;
  logic [3:0]                     credit_in_q;
  logic [6:0]                     credit_q;
  logic [7:0]                     credit_d;
  logic [W-1:0]                   younger;
  logic [W-1:0][ENTRIES-1:0]      undo_entry;

  // Find the checkpoint and the log position after its branch
  always_comb begin
    logic [LOG_PTR_BITS:0] next_pos;
    ckpt_idx_d = '0;
    ckpt_ptr_d = '0;
    for (int i = 0; i < W; i++) begin
      next_pos = (LOG_PTR_BITS + 1)'(rn_uop[i].log_pos) + 1'b1;
      if (next_pos == (LOG_PTR_BITS + 1)'(LOG_DEPTH)) begin
        next_pos = '0;
      end
      if (rn_ckpt[i]) begin
        ckpt_idx_d = rn_uop[i].ckpt_idx;
        ckpt_ptr_d = next_pos[LOG_PTR_BITS-1:0];
      end
    end
  end

  // Register the group that leaves rename
  hy_clock_gate u_gate (
    .clk(clk),
    .enable(rn_valid),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  always_ff @(posedge gclk) begin
    uop_q <= rn_uop;
    elim_q <= rn_elim;
    branch_q <= rn_ckpt;
    ckpt_idx_q <= ckpt_idx_d;
    ckpt_ptr_q <= ckpt_ptr_d;
    for (int i = 0; i < W; i++) begin
      arch_q[i] <= rn_uop[i].dst_cls == CLS_NONE ? 5'd0 : rn_dst_arch[i];
    end
  end

  // Keep the log writes of a squashed group, but not its dispatch or checkpoint
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid_q <= '0;
      log_valid_q <= '0;
      ckpt_valid_q <= 1'b0;
    end else begin
      disp_valid_q <= rn_squash ? '0 : rn_lane_valid;
      log_valid_q <= rn_lane_valid;
      ckpt_valid_q <= rn_valid && !rn_squash && |rn_ckpt;
    end
  end

  assign disp_valid = disp_valid_q;
  assign disp_uop = uop_q;
  assign log_wr_valid = log_valid_q;

  // Form the log entries
  always_comb begin
    for (int i = 0; i < W; i++) begin
      log_wr_pos[i] = uop_q[i].log_pos;
      log_wr_entry[i] = {2'b00, elim_q[i], uop_q[i].dst_tag, uop_q[i].old_tag, uop_q[i].dst_cls, arch_q[i]};
    end
  end

  // Cancel the checkpoint write at once on a squash, since the restore reads the macros next
  assign ckpt_wr_valid = ckpt_valid_q && !rn_squash;
  assign ckpt_wr_idx = ckpt_idx_q;
  assign ckpt_wr_ptr = ckpt_ptr_q;

  // Undo the writes of lanes younger than the branch
  always_comb begin
    younger = '0;
    for (int i = 1; i < W; i++) begin
      younger[i] = younger[i-1] || branch_q[i-1];
    end
  end

  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic [6:0] index;
      case (uop_q[i].dst_cls)
        CLS_INT:  index = 7'(arch_q[i]);
        CLS_VEC:  index = 7'(INT_ARCH) + 7'(arch_q[i]);
        default:  index = 7'(INT_ARCH + VEC_ARCH) + 7'(arch_q[i]);
      endcase
      undo_entry[i] = younger[i] && log_valid_q[i] && uop_q[i].dst_cls != CLS_NONE ? ENTRIES'(1) << index : '0;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int WIDTH = e < INT_ARCH + VEC_ARCH ? TAG_BITS : PRED_TAG_BITS;
    localparam int LSB = e < INT_ARCH + VEC_ARCH ? TAG_BITS * e : TAG_BITS * (INT_ARCH + VEC_ARCH) + PRED_TAG_BITS * (e - INT_ARCH - VEC_ARCH);

    logic             hit;
    logic [WIDTH-1:0] tag;

    // Take the old tag of the oldest younger writer
    always_comb begin
      hit = 1'b0;
      tag = '0;
      for (int i = W - 1; i >= 0; i--) begin
        if (undo_entry[i][e]) begin
          hit = 1'b1;
          tag = uop_q[i].old_tag[WIDTH-1:0];
        end
      end
    end

    assign ckpt_wr_map[LSB +: WIDTH] = hit ? tag : map_q[LSB +: WIDTH];
  end

  // Count the dispatch credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= '0;
    end else begin
      credit_in_q <= disp_credit;
    end
  end

  // Form both counts ahead of the late advance decision, which then only selects
  always_comb begin
    logic [7:0] kept;
    kept = 8'(credit_q) + 8'(credit_in_q);
    if (rn_squash && rn_valid) begin
      kept = kept + 8'(rn_count);
    end
    credit_d = rd_advance ? kept - 8'(rd_count) : kept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 7'(CREDITS_AFTER_RESET);
    end else begin
      credit_q <= credit_d[6:0];
    end
  end

  assign credits = credit_q;
  assign out_busy = |log_valid_q;

  // Check that dispatch never returns more credits than it holds
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credit_d <= 8'(CREDITS_AFTER_RESET));
    end
  end

endmodule
