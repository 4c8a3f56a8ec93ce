// Lane placement and crack expansion
module hy_compact
  import hy_pkg::*;
  import hy_frontend_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  squash,
  input  logic                  advance,
  input  logic                  group_valid,
  input  fu_lane_t              lane [W],
  input  logic [W-1:0]          lane_valid,
  input  logic [W-1:0]          killed,
  input  logic [START_BITS-1:0] start [1:W],
  output logic                  placed_valid,
  output logic                  cp_valid,
  output arch_uop_t [W-1:0]     cp_uops
);

  // Move each start lane down by the killed lanes before it. A killed lane counted one micro-op in DE.
  logic [START_BITS-1:0] kills [1:W];
  logic [START_BITS-1:0] placed_start [1:W];

  always_comb begin
    kills[1] = START_BITS'(killed[0]);
    for (int i = 2; i <= W; i++)
      kills[i] = kills[i-1] + START_BITS'(killed[i-1]);
    for (int i = 1; i <= W; i++)
      placed_start[i] = start[i] - kills[i];
  end

  // Placement register, end of FU
  logic                  group_load;
  logic                  start_clk;
  logic [START_BITS-1:0] start_q [W+1];
  fu_lane_t              lane_q [W];

  assign group_load = advance && group_valid;

  always_ff @(posedge clk) begin
    if (rst || squash)
      placed_valid <= 1'b0;
    else if (advance)
      placed_valid <= group_valid;
  end

  hy_clock_gate u_start_gate (
    .clk(clk),
    .enable(group_load),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  for (genvar i = 1; i <= W; i++) begin : g_start
    logic [START_BITS-1:0] placed_start_q;

    always_ff @(posedge start_clk) begin
      placed_start_q <= placed_start[i];
    end

    assign start_q[i] = placed_start_q;
  end

  assign start_q[0] = '0;

  for (genvar i = 0; i < W; i++) begin : g_placed
    logic     lane_clk;
    fu_lane_t placed_q;

    hy_clock_gate u_lane_gate (
      .clk(clk),
      .enable(group_load && lane_valid[i] && !killed[i]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      placed_q <= lane[i];
    end

    assign lane_q[i] = placed_q;
  end

  // Output lane j takes the instruction whose lanes cover j, at micro-op index j - start
  logic [W-1:0]          select [W];
  logic [INDEX_BITS-1:0] index [W];
  logic [W-1:0]          out_valid;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      index[j] = '0;
      for (int i = 0; i < W; i++) begin
        select[j][i] = (start_q[i] <= START_BITS'(j)) && (START_BITS'(j) < start_q[i+1]);
        if (select[j][i])
          index[j] = index[j] | INDEX_BITS'(START_BITS'(j) - start_q[i]);
      end
      out_valid[j] = placed_valid && (START_BITS'(j) < start_q[W]);
    end
  end

  // Step the register numbers of a multiple transfer by k for every placed lane, and pick the sum with the
  // instruction, so that no adder follows the pick
  logic [4:0] dst_stepped [W];
  logic [4:0] src1_stepped [W];

  always_comb begin
    for (int j = 0; j < W; j++) begin
      dst_stepped[j] = '0;
      src1_stepped[j] = '0;
      for (int i = 0; i < W; i++) begin
        dst_stepped[j] = dst_stepped[j] | ({5{select[j][i]}} & (lane_q[i].uop.dst.arch + 5'(INDEX_BITS'(START_BITS'(j) - start_q[i]))));
        src1_stepped[j] = src1_stepped[j] | ({5{select[j][i]}} & (lane_q[i].uop.src1[4:0] + 5'(INDEX_BITS'(START_BITS'(j) - start_q[i]))));
      end
    end
  end

  // Find the last micro-op of each output lane from the placement registers, ahead of the pick. Index k is the
  // last one where k = count - 1, that is where j + 1 = start + count, in the width of k.
  logic [W-1:0] last_here;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      last_here[j] = 1'b0;
      for (int i = 0; i < W; i++)
        last_here[j] = last_here[j] | (select[j][i] && (INDEX_BITS'(j + 1) == INDEX_BITS'(start_q[i]) + lane_q[i].crack.count));
    end
  end

  // Output lanes, end of CP
  typedef struct packed {
    logic                    first;
    logic                    last;
    template_t               uop;
    logic [FE_TAG_BITS-1:0]  fetch_tag;
    logic [SLOT_BITS-1:0]    slot;
    logic                    fused;
  } cp_lane_t;

  cp_lane_t     out_lane [W];
  cp_lane_t     out_q [W];
  logic [W-1:0] out_lane_valid_q;

  for (genvar j = 0; j < W; j++) begin : g_out
    fu_lane_t              picked;
    template_t             base;
    logic [INDEX_BITS-1:0] k;
    logic                  last;
    template_t             uop;
    logic                  out_clk;
    cp_lane_t              lane_out_q;

    // Pick the instruction
    always_comb begin
      picked = '0;
      for (int i = 0; i < W; i++)
        if (select[j][i])
          picked = picked | lane_q[i];
    end

    assign base = picked.uop;
    assign k = index[j];
    assign last = last_here[j];

    // Form micro-op k from the first one
    always_comb begin
      uop = base;
      case (picked.crack.kind)
        CRACK_FLAGS: begin
          if (k != '0) begin
            uop.dst = picked.crack.alt;
            uop.flags = 1'b0;
          end
        end

        CRACK_LOAD_WB: begin
          if (k != '0) begin
            uop.family = F_WB;
            uop.sub = 5'd0;
            uop.dst = '{cls: CLS_INT, arch: base.src0[4:0]};
          end
        end

        CRACK_PAIR: begin
          if (k == 3'd1) begin
            uop.sub[0] = 1'b1;
            uop.dst = picked.crack.alt;
          end
          if (k == 3'd2) begin
            uop.family = F_WB;
            uop.sub = 5'd1;
            uop.dst = '{cls: CLS_INT, arch: base.src0[4:0]};
            uop.imm[11:9] = base.sub[4:2];
          end
        end

        CRACK_MULTI: begin
          if (picked.crack.writeback && last) begin
            uop.family = F_WB;
            uop.dst = '{cls: CLS_INT, arch: base.src0[4:0]};
            uop.sub = 5'd2;
            uop.src_reg = 3'b001;
            uop.src1 = '0;
            if (picked.crack.alt.cls != CLS_NONE) begin
              uop.sub = 5'd3;
              uop.src_reg = 3'b011;
              uop.src1 = src_field(picked.crack.alt);
            end
          end else begin
            uop.sub[3:2] = k[1:0];
            if (base.sub[4])
              uop.dst.arch = dst_stepped[j];
            else
              uop.src1[4:0] = src1_stepped[j];
          end
        end

        default: begin
        end
      endcase
    end

    assign out_lane[j].first = (k == '0);
    assign out_lane[j].last = last;
    assign out_lane[j].uop = uop;
    assign out_lane[j].fetch_tag = picked.fetch_tag;
    assign out_lane[j].slot = picked.slot;
    assign out_lane[j].fused = picked.fused;

    hy_clock_gate u_out_gate (
      .clk(clk),
      .enable(advance && out_valid[j]),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      lane_out_q <= out_lane[j];
    end

    assign out_q[j] = lane_out_q;

    // Drive the contract fields, with rename's own fields zero
    assign cp_uops[j].valid = out_lane_valid_q[j];
    assign cp_uops[j].first = out_q[j].first;
    assign cp_uops[j].last = out_q[j].last;
    assign cp_uops[j].move = out_q[j].uop.move;
    assign cp_uops[j].cond_branch = out_q[j].uop.cond_branch;
    assign cp_uops[j].src_reg = out_q[j].uop.src_reg;
    assign cp_uops[j].uop.imm = out_q[j].uop.imm;
    assign cp_uops[j].uop.slot = out_q[j].slot;
    assign cp_uops[j].uop.fetch_tag = out_q[j].fetch_tag;
    assign cp_uops[j].uop.fused = out_q[j].fused;
    assign cp_uops[j].uop.log_pos = '0;
    assign cp_uops[j].uop.ckpt_idx = '0;
    assign cp_uops[j].uop.ckpt_valid = 1'b0;
    assign cp_uops[j].uop.src2 = out_q[j].uop.src2;
    assign cp_uops[j].uop.src1 = out_q[j].uop.src1;
    assign cp_uops[j].uop.src0 = out_q[j].uop.src0;
    assign cp_uops[j].uop.old_tag = '0;
    assign cp_uops[j].uop.dst_tag = {4'b0, out_q[j].uop.dst.arch};
    assign cp_uops[j].uop.dst_cls = out_q[j].uop.dst.cls;
    assign cp_uops[j].uop.func = {out_q[j].uop.family, out_q[j].uop.flags, out_q[j].uop.sub};
  end

  // Output valids
  always_ff @(posedge clk) begin
    if (rst || squash) begin
      cp_valid <= 1'b0;
      out_lane_valid_q <= '0;
    end else if (advance) begin
      cp_valid <= placed_valid;
      out_lane_valid_q <= out_valid;
    end
  end

endmodule
