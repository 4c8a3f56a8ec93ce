// Front-end unit bench
module frontend_tb;

  import hy_pkg::*;

  // Expected micro-op
  typedef struct packed {
    logic [10:0] func;
    logic [1:0]  dst_cls;
    logic [4:0]  dst_arch;
    logic [2:0]  src_reg;
    logic [10:0] src0;
    logic [10:0] src1;
    logic [10:0] src2;
    logic [13:0] imm;
    logic        move;
    logic        cond_branch;
    logic        fused;
    logic        first;
    logic        last;
    logic [13:0] fetch_tag;
    logic [2:0]  slot;
  } expect_t;

  logic                     clk;
  logic                     rst;
  logic                     scan_en;
  logic                     fe_valid;
  logic [FE_GROUP_BITS-1:0] fe_group;
  logic                     fe_ready;
  logic                     cp_valid;
  arch_uop_t [W-1:0]        cp_uops;
  logic                     rd_ready;
  logic                     fe_squash;
  logic                     cfg_fusion_en;
  logic                     bist_active;
  logic                     frontend_idle;

  hy_frontend dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fe_valid(fe_valid),
    .fe_group(fe_group),
    .fe_ready(fe_ready),
    .cp_valid(cp_valid),
    .cp_uops(cp_uops),
    .rd_ready(rd_ready),
    .fe_squash(fe_squash),
    .cfg_fusion_en(cfg_fusion_en),
    .bist_active(bist_active),
    .frontend_idle(frontend_idle)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Stimulus and expectations, one entry per fetch group
  logic [FE_GROUP_BITS-1:0] group_data [$];
  int                       group_first [$];
  int                       group_count [$];
  expect_t                  planned [$];
  expect_t                  expected [$];

  logic [FE_GROUP_BITS-1:0] building;
  int                       build_slot;
  int                       instr_first;
  logic [13:0]              build_tag;
  bit                       fusion;
  int                       errors;
  int                       checked;

  // Register fields
  function automatic logic [10:0] X(input int n);
    return (n == 31) ? {2'd0, 4'd0, 5'd31} : {2'd1, 4'd0, 5'(n)};
  endfunction

  function automatic logic [10:0] XSP(input int n);
    return {2'd1, 4'd0, 5'(n)};
  endfunction

  function automatic logic [10:0] V(input int n);
    return {2'd2, 4'd0, 5'(n)};
  endfunction

  function automatic logic [10:0] P(input int n);
    return {2'd3, 4'd0, 5'(n)};
  endfunction

  localparam logic [10:0] NZCV = {2'd3, 4'd0, 5'd16};

  // Destinations as {class, number}
  function automatic logic [6:0] DX(input int n);
    return (n == 31) ? 7'd0 : {2'd1, 5'(n)};
  endfunction

  function automatic logic [6:0] DXSP(input int n);
    return {2'd1, 5'(n)};
  endfunction

  function automatic logic [6:0] DV(input int n);
    return {2'd2, 5'(n)};
  endfunction

  function automatic logic [6:0] DP(input int n);
    return {2'd3, 5'(n)};
  endfunction

  localparam logic [6:0] DNZCV = {2'd3, 5'd16};
  localparam logic [6:0] DNONE = 7'd0;

  // Close the micro-op list of the instruction before
  function automatic void close_instruction();
    if (planned.size() > instr_first) begin
      planned[instr_first].first = 1'b1;
      planned[planned.size()-1].last = 1'b1;
    end
    instr_first = planned.size();
  endfunction

  function automatic void begin_group();
    building = '0;
    build_slot = 0;
    build_tag = build_tag + 14'd1;
    building[FETCH_SLOTS*FE_SLOT_BITS +: FE_TAG_BITS] = build_tag;
    group_first.push_back(planned.size());
    instr_first = planned.size();
  endfunction

  function automatic void end_group();
    close_instruction();
    group_data.push_back(building);
    group_count.push_back(planned.size() - group_first[group_first.size()-1]);
  endfunction

  // Place an instruction in the next slot
  function automatic void slot_full(input logic [31:0] instr, input logic [1:0] fault, input logic taken, input logic [7:0] meta);
    fe_slot_t entry;
    close_instruction();
    entry.instr = instr;
    entry.valid = 1'b1;
    entry.taken = taken;
    entry.fault = fault;
    entry.meta = meta;
    building[build_slot*FE_SLOT_BITS +: FE_SLOT_BITS] = entry;
    build_slot = build_slot + 1;
  endfunction

  function automatic void slot(input logic [31:0] instr);
    slot_full(instr, 2'b00, 1'b0, 8'h00);
  endfunction

  function automatic void skip_slot(input logic [31:0] junk);
    fe_slot_t entry;
    entry = {8'hff, 2'b11, 1'b1, 1'b0, junk};
    building[build_slot*FE_SLOT_BITS +: FE_SLOT_BITS] = entry;
    build_slot = build_slot + 1;
  endfunction

  // Expect a micro-op of the last placed instruction, or of the pair before it when fused
  function automatic void uop(input logic [4:0] family, input logic flags, input logic [4:0] sub, input logic [6:0] dst, input int sources, input logic [10:0] a, input logic [10:0] b, input logic [10:0] c, input logic [63:0] immediate, input logic move, input logic cond_branch, input logic fused);
    expect_t e;
    e = '0;
    e.func = {family, flags, sub};
    e.dst_cls = dst[6:5];
    e.dst_arch = dst[4:0];
    e.src_reg = 3'((1 << sources) - 1);
    e.src0 = (sources > 0) ? a : immediate[46:36];
    e.src1 = (sources > 1) ? b : immediate[35:25];
    e.src2 = (sources > 2) ? c : immediate[24:14];
    e.imm = immediate[13:0];
    e.move = move;
    e.cond_branch = cond_branch;
    e.fused = fused;
    e.fetch_tag = build_tag;
    e.slot = 3'(build_slot - (fused ? 2 : 1));
    planned.push_back(e);
  endfunction

  function automatic void u(input logic [4:0] family, input logic flags, input logic [4:0] sub, input logic [6:0] dst, input int sources, input logic [10:0] a, input logic [10:0] b, input logic [10:0] c, input logic [63:0] immediate);
    uop(family, flags, sub, dst, sources, a, b, c, immediate, 1'b0, 1'b0, 1'b0);
  endfunction

  `include "frontend_cases.svh"

  // Printing
  function automatic string family_name(input logic [4:0] family);
    case (family)
      F_OTHER: return "OTHER";
      F_FAULT: return "FAULT";
      F_ADDI: return "ADDI";
      F_LOGI: return "LOGI";
      F_MOVW: return "MOVW";
      F_ADR: return "ADR";
      F_LOGR: return "LOGR";
      F_ADDR: return "ADDR";
      F_ADDX: return "ADDX";
      F_ADC: return "ADC";
      F_CSEL: return "CSEL";
      F_CCMP: return "CCMP";
      F_DP3: return "DP3";
      F_DP12: return "DP12";
      F_BCOND: return "BCOND";
      F_CB: return "CB";
      F_TB: return "TB";
      F_B: return "B";
      F_BR: return "BR";
      F_LDST: return "LDST";
      F_LDSTI: return "LDSTI";
      F_LDP: return "LDP";
      F_LDM: return "LDM";
      F_FP: return "FP";
      F_SVE_BIN: return "SVE_BIN";
      F_SVE_PRFX: return "SVE_PRFX";
      F_SVE_LOG: return "SVE_LOG";
      F_SVE_PTRUE: return "SVE_PTRUE";
      F_SVE_WHILE: return "SVE_WHILE";
      F_SVE_CMP: return "SVE_CMP";
      F_WB: return "WB";
      default: return "MOVE";
    endcase
  endfunction

  function automatic string field_text(input logic reg_source, input logic [10:0] field);
    if (reg_source)
      return $sformatf("%0d:%0d", field[10:9], field[4:0]);
    return $sformatf("#%03h", field);
  endfunction

  bit verbose;

  // Compare one output lane
  task automatic check_lane(input int lane, input arch_uop_t got);
    expect_t e;
    expect_t g;
    if (expected.size() == 0) begin
      $display("frontend_tb: ERROR lane %0d gives a micro-op that no instruction explains", lane);
      errors++;
      return;
    end
    e = expected.pop_front();
    g = '0;
    g.func = got.uop.func;
    g.dst_cls = got.uop.dst_cls;
    g.dst_arch = got.uop.dst_tag[4:0];
    g.src_reg = got.src_reg;
    g.src0 = got.uop.src0;
    g.src1 = got.uop.src1;
    g.src2 = got.uop.src2;
    g.imm = got.uop.imm;
    g.move = got.move;
    g.cond_branch = got.cond_branch;
    g.fused = got.uop.fused;
    g.first = got.first;
    g.last = got.last;
    g.fetch_tag = got.uop.fetch_tag;
    g.slot = got.uop.slot;
    if (verbose)
      $display("frontend_tb: tag %0d slot %0d lane %0d %s%s sub %0d dst %0d:%0d src %s %s %s imm %04h%s%s%s%s%s", g.fetch_tag, g.slot, lane, family_name(g.func[10:6]), g.func[5] ? ".flags" : "", g.func[4:0], g.dst_cls, g.dst_arch, field_text(g.src_reg[0], g.src0), field_text(g.src_reg[1], g.src1), field_text(g.src_reg[2], g.src2), g.imm, g.first ? " first" : "", g.last ? " last" : "", g.move ? " move" : "", g.cond_branch ? " branch" : "", g.fused ? " fused" : "");
    if ((g !== e) || (got.uop.dst_tag[8:5] !== 4'd0) || (got.uop.old_tag !== 9'd0) || (got.uop.log_pos !== 9'd0) || (got.uop.ckpt_idx !== 6'd0) || (got.uop.ckpt_valid !== 1'b0)) begin
      errors++;
      $display("frontend_tb: ERROR lane %0d tag %0d slot %0d", lane, g.fetch_tag, g.slot);
      $display("frontend_tb:   got      %h", g);
      $display("frontend_tb:   expected %h", e);
    end
    checked++;
  endtask

  // Run controls
  int  stall_percent;
  int  gap_percent;
  int  squash_at;
  int  reset_at;
  int  bist_at;
  int  cycle;
  int  sent;
  int  groups_out;
  int  full_groups;
  int  window_start;
  int  window_end;
  int  window_uops;
  bit  inject;

  // Check each output group as RD takes it
  task automatic take_output();
    bit seen_gap;
    int lanes;
    seen_gap = 0;
    lanes = 0;
    for (int j = 0; j < W; j++) begin
      if (cp_uops[j].valid) begin
        if (seen_gap) begin
          $display("frontend_tb: ERROR lane %0d valid after an empty lane", j);
          errors++;
        end
        if ((j == 0) && !cp_uops[j].first) begin
          $display("frontend_tb: ERROR group starts inside a cracked instruction");
          errors++;
        end
        check_lane(j, cp_uops[j]);
        lanes++;
      end else begin
        seen_gap = 1;
      end
    end
    if (lanes == 0) begin
      $display("frontend_tb: ERROR cp_valid with no valid lane");
      errors++;
    end
    for (int j = 0; j < W; j++)
      if (cp_uops[j].valid && (j == lanes - 1) && !cp_uops[j].last) begin
        $display("frontend_tb: ERROR group ends inside a cracked instruction");
        errors++;
      end
    groups_out++;
    if (lanes == W)
      full_groups++;
    if ((cycle >= window_start) && (cycle < window_end))
      window_uops += lanes;
  endtask

  string test;
  int    event_at;
  int    last_event;
  int    cycles_limit;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "decode";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    verbose = !$test$plusargs("quiet");
    inject = $test$plusargs("inject");
    stall_percent = 0;
    gap_percent = 0;
    squash_at = -1;
    reset_at = -1;
    bist_at = -1;
    fusion = 0;
    build_tag = 14'h0100;
    errors = 0;
    checked = 0;
    window_start = 1 << 30;
    window_end = 1 << 30;
    window_uops = 0;
    cycles_limit = 4000;
    event_at = -1;

    case (test)
      "decode": begin
        decode_cases();
      end
      "fusion": begin
        fusion = 1;
        fusion_cases();
      end
      "nofusion": begin
        fusion = 0;
        fusion_cases();
      end
      "random": begin
        stall_percent = 30;
        gap_percent = 20;
        random_cases(300);
      end
      "stream": begin
        stream_cases(500);
        window_start = 100;
        window_end = 400;
      end
      "squash": begin
        stall_percent = 20;
        random_cases(200);
        squash_at = 30;
      end
      "reset": begin
        gap_percent = 60;
        random_cases(200);
        reset_at = 30;
      end
      "bist": begin
        random_cases(200);
        bist_at = 20;
      end
      default: begin
        $display("frontend_tb: unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    void'($value$plusargs("at=%d", event_at));
    if (event_at >= 0) begin
      squash_at = (squash_at >= 0) ? event_at : -1;
      reset_at = (reset_at >= 0) ? event_at : -1;
      bist_at = (bist_at >= 0) ? event_at : -1;
    end
    last_event = squash_at;
    if (reset_at > last_event)
      last_event = reset_at;
    if (bist_at + 25 > last_event)
      last_event = bist_at + 25;
    if (inject)
      planned[0].imm = planned[0].imm ^ 14'h0001;
    $display("frontend_tb: test %s, W = %0d, %0d groups, %0d micro-ops planned, fusion %0d", test, W, group_data.size(), planned.size(), fusion);
  end

  // Check fe_ready at the edge that ends each reset cycle, after it has settled
  always @(posedge clk) begin
    if (rst && fe_ready) begin
      $display("frontend_tb: ERROR fe_ready high in a cycle of reset");
      errors++;
    end
  end

  // Drive in the middle of each cycle, and judge the transfers that the next edge completes
  bit rst_before;
  int bist_cycles;

  initial begin
    rst = 1'b1;
    scan_en = 1'b0;
    fe_valid = 1'b0;
    fe_group = '0;
    rd_ready = 1'b0;
    fe_squash = 1'b0;
    cfg_fusion_en = 1'b0;
    bist_active = 1'b0;
    sent = 0;
    cycle = 0;
    groups_out = 0;
    full_groups = 0;
    bist_cycles = 0;
    rst_before = 1'b1;
    repeat (3) @(negedge clk);
    cfg_fusion_en = fusion;

    forever begin
      @(negedge clk);
      cycle++;

      // State after the last edge
      if (rst_before && fe_ready) begin
        $display("frontend_tb: ERROR fe_ready high in the cycle after reset");
        errors++;
      end
      if ((squash_at >= 0) && (cycle == squash_at + 1)) begin
        if (cp_valid || !frontend_idle) begin
          $display("frontend_tb: ERROR front end not empty after a squash");
          errors++;
        end
        $display("frontend_tb: squash checked at cycle %0d", cycle);
      end
      if (bist_cycles > 1 && fe_ready) begin
        $display("frontend_tb: ERROR fe_ready high during the memory test");
        errors++;
      end
      if (bist_cycles > 6 && cp_valid) begin
        $display("frontend_tb: ERROR micro-ops leave during the memory test");
        errors++;
      end

      // Inputs for this cycle
      rst = (cycle == reset_at);
      fe_squash = (cycle == squash_at);
      if ((bist_at >= 0) && (cycle >= bist_at) && (cycle < bist_at + 20))
        bist_cycles++;
      else if (bist_cycles > 0)
        bist_cycles = (cycle == bist_at + 20) ? 1 : 0;
      bist_active = (bist_at >= 0) && (cycle >= bist_at) && (cycle < bist_at + 20);
      rd_ready = ($urandom_range(99) >= stall_percent);
      if (sent < group_data.size() && ($urandom_range(99) >= gap_percent)) begin
        fe_valid = 1'b1;
        fe_group = group_data[sent];
      end else begin
        fe_valid = 1'b0;
        fe_group = {FE_GROUP_BITS{1'b1}};
      end

      // Transfers at the coming edge. A squash or reset drops everything in flight and the group handed over with it.
      if (fe_squash || rst) begin
        expected.delete();
        $display("frontend_tb: %s at cycle %0d", rst ? "reset" : "squash", cycle);
      end
      if (cp_valid && rd_ready && !fe_squash && !rst)
        take_output();
      if (fe_valid && fe_ready) begin
        if (!fe_squash && !rst)
          for (int k = 0; k < group_count[sent]; k++)
            expected.push_back(planned[group_first[sent] + k]);
        sent++;
      end
      rst_before = rst;

      // Finish when everything is out
      if ((sent == group_data.size()) && (expected.size() == 0) && frontend_idle && (cycle > 20) && (cycle > last_event)) begin
        finish_run();
      end
      if (cycle > cycles_limit) begin
        $display("frontend_tb: ERROR watchdog, %0d micro-ops still expected, %0d of %0d groups sent", expected.size(), sent, group_data.size());
        errors++;
        finish_run();
      end
    end
  end

  task automatic finish_run();
    $display("frontend_tb: %0d micro-ops checked in %0d groups, %0d full, in %0d cycles", checked, groups_out, full_groups, cycle);
    if (window_end < cycle) begin
      $display("frontend_tb: %0d micro-ops in cycles %0d to %0d, %0.3f per cycle", window_uops, window_start, window_end, real'(window_uops) / real'(window_end - window_start));
      if (window_uops != W * (window_end - window_start)) begin
        $display("frontend_tb: ERROR sustained rate below W");
        errors++;
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
