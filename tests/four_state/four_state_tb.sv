// Four-state start from unknown
module four_state_tb
  import hy_pkg::*;
;
  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CLK_HALF = 0.4255;
  localparam realtime RP_HALF = 2.5;
  localparam realtime POWER_UP = 1.0;
  localparam realtime CORE_RESET = 15.0;
  localparam realtime RP_RESET = 20.0;
  localparam int ACTED_EDGES = 3;
  localparam int TRAFFIC_CYCLES = 900;
  localparam int REDIRECT_CYCLE = 400;
  localparam int COMMIT_DELAY = 16;
  localparam int CREDIT_DELAY = 3;

  typedef struct {
    logic [8:0] old_tag;
    logic [1:0] cls;
    logic       ckpt_valid;
    logic [5:0] ckpt_idx;
    logic [8:0] log_pos;
    int         cycle;
  } sent_t;

  logic                               clk = 1'b0;
  logic                               rp_clk = 1'b0;
  logic                               rst_n = 1'bx;
  logic                               rp_rst_n = 1'bx;
  logic                               fe_valid = 1'b0;
  logic [FE_GROUP_BITS-1:0]           fe_group = 'x;
  logic                               fe_ready;
  logic [W-1:0]                       disp_valid;
  logic [W*UOP_BITS-1:0]              disp_uop;
  logic [3:0]                         disp_credit = '0;
  logic [CMT_SLOTS*CMT_SLOT_BITS-1:0] cmt_free = 'x;
  logic                               rdr_valid = 1'b0;
  logic [15:0]                        rdr_target = 'x;
  logic                               rp_req = 1'b0;
  logic                               rp_we = 1'bx;
  logic [11:0]                        rp_addr = 'x;
  logic [31:0]                        rp_wdata = 'x;
  logic                               rp_ack;
  logic [31:0]                        rp_rdata;
  logic                               bist_done;
  logic                               bist_fail;
  logic [15:0]                        scan_out;

  int core_low_edges = 0;
  int rp_low_edges = 0;
  bit core_armed = 1'b0;
  bit rp_armed = 1'b0;
  int core_checks = 0;
  int rp_checks = 0;
  int unknown_samples = 0;
  int cycle = 0;
  int dispatched = 0;
  int committed = 0;
  int groups = 0;
  int redirects = 0;
  int redirect_cycle = -10;
  int quiet_cycles = 0;
  bit traffic_on = 1'b0;
  bit core_done = 1'b0;
  sent_t in_flight[$];
  int credit_due[int];
  int credit_backlog = 0;
  logic [31:0] seed_state = 32'h2545_f491;

  always #(CLK_HALF) clk = ~clk;
  always #(RP_HALF) rp_clk = ~rp_clk;

  // Cells start unknown, as on power-up
  hylia_drn dut (
    .clk(clk),
    .rst_n(rst_n),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .fe_valid(fe_valid),
    .fe_group(fe_group),
    .fe_ready(fe_ready),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_credit(disp_credit),
    .cmt_free(cmt_free),
    .rdr_valid(rdr_valid),
    .rdr_target(rdr_target),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  function automatic logic [31:0] random_word();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 17;
    seed_state ^= seed_state << 5;
    return seed_state;
  endfunction

  // Mix branches, immediate adds and arbitrary words, so that checkpoints are taken
  function automatic logic [31:0] random_instruction();
    logic [31:0] word;
    word = random_word();
    case (word[31:30])
      2'd0: return {8'h54, word[18:0], 1'b0, word[3:0]};
      2'd1: return {8'h91, 2'b00, word[11:0], word[4:0], word[9:5]};
      2'd2: return {8'h8b, 3'b000, word[20:16], 6'd0, word[9:5], word[4:0]};
      default: return random_word();
    endcase
  endfunction

  function automatic logic [FE_GROUP_BITS-1:0] random_group();
    fe_group_t group;
    group.fetch_tag = 14'(random_word());
    for (int slot = 0; slot < FETCH_SLOTS; slot++) begin
      group.slots[slot].meta = 8'(random_word());
      group.slots[slot].fault = 2'b00;
      group.slots[slot].taken = 1'b0;
      group.slots[slot].valid = random_word() % 4 != 0;
      group.slots[slot].instr = random_instruction();
    end
    return group;
  endfunction

  // Report a sample that holds X or Z
  task automatic expect_known(string name, logic [W-1:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 10) $error("four_state: %s is %b at %0t", name, value, $realtime);
    end
  endtask

  // Count the edges that see each reset low
  always @(posedge clk) begin
    if (rst_n === 1'b0) core_low_edges++;
    if (core_low_edges >= ACTED_EDGES) core_armed <= 1'b1;
  end

  always @(posedge rp_clk) begin
    if (rp_rst_n === 1'b0) rp_low_edges++;
    if (rp_low_edges >= ACTED_EDGES) rp_armed <= 1'b1;
  end

  // Check the control outputs in the middle of every cycle once reset has acted
  always @(negedge clk) begin
    if (core_armed) begin
      expect_known("fe_ready", W'(fe_ready));
      expect_known("disp_valid", disp_valid);
      core_checks++;
    end
  end

  always @(negedge rp_clk) begin
    if (rp_armed) begin
      expect_known("rp_ack", W'(rp_ack));
      expect_known("bist_done", W'(bist_done));
      expect_known("bist_fail", W'(bist_fail));
      rp_checks++;
    end
  end

  // Record each micro-op sent, oldest lane first. Those sent in the two cycles after a redirect are dropped.
  task automatic take_dispatch();
    int lanes;
    uop_t uop;
    lanes = 0;
    for (int lane = 0; lane < W; lane++) begin
      if (disp_valid[lane] === 1'b1) begin
        uop = disp_uop[lane * UOP_BITS +: UOP_BITS];
        if (cycle > redirect_cycle + 1) begin
          in_flight.push_back('{uop.old_tag, uop.dst_cls, uop.ckpt_valid, uop.ckpt_idx, uop.log_pos, cycle});
        end
        lanes++;
      end
    end
    dispatched += lanes;
    if (lanes > 0) begin
      if (credit_due.exists(cycle + CREDIT_DELAY)) credit_due[cycle + CREDIT_DELAY] += lanes;
      else credit_due[cycle + CREDIT_DELAY] = lanes;
    end
  endtask

  // Return credits, at most 8 a cycle
  task automatic drive_credits();
    int count;
    if (credit_due.exists(cycle)) begin
      credit_backlog += credit_due[cycle];
      credit_due.delete(cycle);
    end
    count = credit_backlog > 8 ? 8 : credit_backlog;
    disp_credit = 4'(count);
    credit_backlog -= count;
  endtask

  // Report the oldest micro-ops in order, leaving every unused field unknown
  task automatic drive_commits();
    cmt_slot_t slots [CMT_SLOTS];
    for (int slot = 0; slot < CMT_SLOTS; slot++) begin
      slots[slot] = '{old_tag: 'x, cls: 'x, valid: 1'b0};
    end
    for (int slot = 0; slot < CMT_SLOTS; slot++) begin
      if (in_flight.size() > 0 && in_flight[0].cycle + COMMIT_DELAY <= cycle) begin
        sent_t oldest;
        oldest = in_flight.pop_front();
        slots[slot] = '{old_tag: oldest.old_tag, cls: oldest.cls, valid: 1'b1};
        committed++;
      end else begin
        break;
      end
    end
    for (int slot = 0; slot < CMT_SLOTS; slot++) cmt_free[slot * CMT_SLOT_BITS +: CMT_SLOT_BITS] = slots[slot];
  endtask

  // Redirect once, to the youngest live checkpoint, else to the youngest micro-op as a survivor, and forget
  // every younger micro-op
  task automatic drive_redirect();
    rdr_valid = 1'b0;
    rdr_target = 'x;
    if (cycle != REDIRECT_CYCLE) return;
    for (int k = in_flight.size() - 1; k >= 0; k--) begin
      if (in_flight[k].ckpt_valid === 1'b1 && in_flight[k].cycle < cycle) begin
        rdr_valid = 1'b1;
        rdr_target = {9'bx, in_flight[k].ckpt_idx, RDR_CHECKPOINT};
        $display("four_state: checkpoint redirect to %0d in cycle %0d", in_flight[k].ckpt_idx, cycle);
        in_flight = in_flight[0:k];
        break;
      end
    end
    if (!rdr_valid && in_flight.size() > 0) begin
      rdr_valid = 1'b1;
      rdr_target = {in_flight[$].log_pos, 5'bx, 1'b1, RDR_LOG};
      $display("four_state: log redirect to %0d in cycle %0d", in_flight[$].log_pos, cycle);
    end
    if (rdr_valid) begin
      redirects++;
      redirect_cycle = cycle;
    end
  endtask

  // Drive the core inputs for the next edge, then drain after the traffic
  always @(negedge clk) begin
    if (traffic_on) begin
      take_dispatch();
      if (fe_valid && fe_ready === 1'b1) groups++;
      drive_credits();
      drive_commits();
      drive_redirect();
      if (cycle >= TRAFFIC_CYCLES) begin
        fe_valid = 1'b0;
        fe_group = 'x;
      end else if (!fe_valid || fe_ready === 1'b1) begin
        fe_valid = random_word() % 3 != 0;
        fe_group = fe_valid ? random_group() : 'x;
      end
      cycle++;
      if (cycle % 200 == 0) begin
        $display("four_state: cycle %0d, %0d groups, %0d micro-ops sent, %0d committed", cycle, groups, dispatched, committed);
      end
      quiet_cycles = in_flight.size() == 0 && disp_valid === '0 ? quiet_cycles + 1 : 0;
      if (cycle >= TRAFFIC_CYCLES && quiet_cycles >= 64) core_done = 1'b1;
    end
  end

  // One register port access
  task automatic rp_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge rp_clk);
    rp_req = 1'b1;
    rp_we = we;
    rp_addr = addr;
    rp_wdata = wdata;
    @(negedge rp_clk);
    rp_req = 1'b0;
    rp_we = 1'bx;
    rp_addr = 'x;
    rp_wdata = 'x;
  endtask

  // Hold the design's assertions off until both resets have acted, because their disable terms are unknown
  // before the reset synchronizers have seen two edges
  initial begin
    $assertoff(0, dut);
    wait (core_armed && rp_armed);
    $asserton(0, dut);
    $display("four_state: assertions on at %0t", $realtime);
  end

  initial begin
    $display("four_state: both resets from an unknown start, %0.1f ns and %0.1f ns low", CORE_RESET, RP_RESET);
    #(POWER_UP);
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    for (int slot = 0; slot < CMT_SLOTS; slot++) cmt_free[slot * CMT_SLOT_BITS] = 1'b0;
    fork
      #(CORE_RESET) rst_n = 1'b1;
      #(RP_RESET) rp_rst_n = 1'b1;
    join
    $display("four_state: resets released at %0t", $realtime);

    // Traffic, a redirect, then a register access and a memory test request
    repeat (4) @(negedge clk);
    traffic_on = 1'b1;
    rp_access(1'b1, 12'h001, 32'h3);
    rp_access(1'b0, 12'h000, 'x);
    fork
      wait (core_done);
      repeat (TRAFFIC_CYCLES * 2) @(posedge clk);
    join_any
    disable fork;
    $display("four_state: core %s, memory test requested", core_done ? "drained" : "not drained");
    rp_access(1'b1, 12'h002, 32'h1);
    fork
      wait (bist_done === 1'b1);
      repeat (400) @(posedge rp_clk);
    join_any
    disable fork;
    $display("four_state: memory test done %b, fail %b", bist_done, bist_fail);
    repeat (8) @(posedge rp_clk);

    $display("four_state: %0d groups, %0d micro-ops, %0d redirects", groups, dispatched, redirects);
    $display("FIGURE four_state_unknown_samples %0d", unknown_samples);
    $display("four_state: %0d unknown control outputs in %0d core and %0d register port cycles after reset (limit 0)",
             unknown_samples, core_checks, rp_checks);
    if (core_checks == 0 || rp_checks == 0 || dispatched == 0) begin
      $error("four_state: the run checked nothing or sent nothing");
    end else if (unknown_samples == 0) begin
      $display("four_state: PASS");
    end else begin
      $error("four_state: FAIL, %0d unknown samples", unknown_samples);
    end
    $finish;
  end

endmodule
