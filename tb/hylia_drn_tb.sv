// Hylia-DRN top-level testbench
module hylia_drn_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hy_pkg::*;
  import hy_tb_pkg::*;

  // Clocks
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  realtime clk_high = 0.425;
  realtime clk_low = 0.426;
  realtime rp_half = 2.5;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_high = real'($rtoi(period * 500.0)) / 1000.0;
      clk_low = period - clk_high;
    end
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(rp_half) rp_clk = ~rp_clk;
    end
  end

  // Design inputs
  logic                              rst_n = 1'b0;
  logic                              rp_rst_n = 1'b0;
  logic                              fe_valid = 1'b0;
  logic [FE_GROUP_BITS-1:0]          fe_group = '0;
  logic [3:0]                        disp_credit = '0;
  logic [CMT_SLOTS*CMT_SLOT_BITS-1:0] cmt_free = '0;
  logic                              rdr_valid = 1'b0;
  logic [15:0]                       rdr_target = '0;
  logic                              rp_req = 1'b0;
  logic                              rp_we = 1'b0;
  logic [11:0]                       rp_addr = '0;
  logic [31:0]                       rp_wdata = '0;
  logic                              scan_en = 1'b0;
  logic [15:0]                       scan_in = '0;

  // Design outputs
  logic                              fe_ready;
  logic [W-1:0]                      disp_valid;
  logic [W*UOP_BITS-1:0]             disp_uop;
  logic                              rp_ack;
  logic [31:0]                       rp_rdata;
  logic                              bist_done;
  logic                              bist_fail;
  logic [15:0]                       scan_out;

  hylia_drn dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rp_clk      (rp_clk),
    .rp_rst_n    (rp_rst_n),
    .fe_valid    (fe_valid),
    .fe_group    (fe_group),
    .fe_ready    (fe_ready),
    .disp_valid  (disp_valid),
    .disp_uop    (disp_uop),
    .disp_credit (disp_credit),
    .cmt_free    (cmt_free),
    .rdr_valid   (rdr_valid),
    .rdr_target  (rdr_target),
    .rp_req      (rp_req),
    .rp_we       (rp_we),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Core-domain policy, set by the runs
  bit      fetch_on = 1'b0;
  int      fetch_gap = 0;
  int      fetch_end = 0;
  bit      fetch_wrap = 1'b0;
  logic [7:0] fetch_mask = 8'hFF;
  int      fetch_every = 1;
  int      next_file_group = 0;
  bit      fe_pending = 1'b0;
  logic [7:0] fe_mask = 8'hFF;
  int      credit_delay = 1;
  int      credit_jitter = 0;
  bit      credit_hold = 1'b0;
  int      credits_in_use = 0;
  int      credit_backlog = 0;
  int      credit_due [256];
  bit      commit_on = 1'b0;
  int      commit_slots = 8;
  int      commit_latency = 2;
  bit      noise_on = 1'b0;
  bit      noise_release = 1'b1;
  bit      bist_noise = 1'b0;
  bit      expect_ready_low = 1'b0;

  // Armed redirects: a trigger group, an offset and a target rule
  localparam int ARM_NONE = 0;
  localparam int ARM_CKPT = 1;
  localparam int ARM_LOG_KEEP = 2;
  localparam int ARM_LOG_DROP = 3;
  localparam int ARM_DEEP_CKPT = 4;
  localparam int ARM_DEEP_LOG = 5;
  int      arm_mode = ARM_NONE;
  int      arm_offset = 0;
  int      arm_depth = 0;
  int      arm2_mode = ARM_NONE;
  int      arm2_offset = 0;
  longint  fire_cycle = -1;
  longint  fire2_cycle = -1;
  int      trigger_seq = -1;
  int      cycle_first_seq = 0;
  int      first_target = -1;
  int      fired = 0;
  int      direct_mode = ARM_NONE;
  int      direct_target = -1;

  // Core cycle counter and reset tracking
  event    step_done;
  longint  cycle = 0;
  int      core_low_edges = 0;
  int      core_high_edges = 1000;
  bit      core_was_reset = 1'b0;
  bit      core_ran = 1'b0;
  longint  core_release_cycle = 0;

  // Build the fetch group of one line of the program, with masked slots sent invalid
  function automatic logic [FE_GROUP_BITS-1:0] fetch_group(int group, logic [7:0] mask);
    logic [FE_GROUP_BITS-1:0] value;
    fe_slot_t slot;
    value = '0;
    for (int s = 0; s < FETCH_SLOTS; s++) begin
      slot = prog_slot(group * 8 + s);
      slot.valid = slot.valid & mask[s];
      value[s * FE_SLOT_BITS +: FE_SLOT_BITS] = slot;
    end
    value[FE_GROUP_BITS-1 -: FE_TAG_BITS] = FE_TAG_BITS'(group % FETCH_TAGS);
    return value;
  endfunction

  function automatic logic [FE_GROUP_BITS-1:0] random_group();
    logic [FE_GROUP_BITS-1:0] value;
    for (int i = 0; i < FE_GROUP_BITS; i += 32) begin
      value[i +: 32] = random_word();
    end
    return value;
  endfunction

  // Find a redirect target older than the trigger group
  function automatic int choose_target(int mode, int below, int depth);
    int seq;
    int lowest;
    lowest = rob_head;
    if (below > squash_floor()) begin
      below = squash_floor();
    end
    if (below > cycle_first_seq) begin
      below = cycle_first_seq;
    end
    case (mode)
      ARM_CKPT, ARM_DEEP_CKPT: begin
        seq = below - 1 - (mode == ARM_DEEP_CKPT ? depth : 0);
        while (seq >= lowest) begin
          if (rob[seq % ROB_SIZE].ckpt_valid && ckpt_live[rob[seq % ROB_SIZE].ckpt_idx]) begin
            return seq;
          end
          seq--;
        end
        return -1;
      end
      ARM_LOG_KEEP, ARM_DEEP_LOG: begin
        seq = below - 1 - (mode == ARM_DEEP_LOG ? depth : 0);
        while (seq >= lowest && !rob[seq % ROB_SIZE].last) begin
          seq--;
        end
        return seq >= lowest ? seq : -1;
      end
      ARM_LOG_DROP: begin
        seq = below - 1;
        while (seq >= lowest && !rob[seq % ROB_SIZE].first) begin
          seq--;
        end
        return seq >= lowest ? seq : -1;
      end
      default: return -1;
    endcase
  endfunction

  function automatic logic [15:0] fire(int mode, int target);
    case (mode)
      ARM_CKPT, ARM_DEEP_CKPT: return redirect_to(target, RDR_CHECKPOINT, 1'b1, dispatch_slack);
      ARM_LOG_DROP: return redirect_to(target, RDR_LOG, 1'b0, dispatch_slack);
      default: return redirect_to(target, RDR_LOG, 1'b1, dispatch_slack);
    endcase
  endfunction

  // One core cycle: check the outputs, then drive the inputs for this cycle
  task automatic core_step();
    bit in_reset;
    bit ignored;
    int lanes;
    int send;
    int target;
    int jitter;
    logic [15:0] value;
    uop_t first_uop;

    now = cycle;
    cycle++;

    // Count the edges that sampled rst_n since it last changed
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_was_reset = 1'b1;
    end else begin
      if (core_high_edges == 0) begin
        core_release_cycle = now;
      end
      core_high_edges++;
      core_low_edges = 0;
    end
    in_reset = (!rst_n && core_low_edges >= 3) || (rst_n && core_was_reset && core_high_edges <= 2);
    ignored = (!rst_n && core_low_edges >= 2) || (rst_n && core_was_reset && core_high_edges == 1 && noise_release)
              || !core_was_reset;

    // Nothing is judged before the first reset has acted
    if (!core_was_reset || (!rst_n && core_low_edges < 2 && !core_ran)) begin
      fe_valid = noise_on && random_word() % 2 == 0;
      fe_group = random_group();
      disp_credit = 4'(random_below(16));
      cmt_free = {random_word(), random_word(), random_word()};
      if (!noise_on) begin
        disp_credit = '0;
        cmt_free = '0;
      end
      rdr_valid = noise_on && random_word() % 2 == 0;
      rdr_target = 16'(random_word());
      ->step_done;
      return;
    end

    if (in_reset) begin
      if (fe_ready !== 1'b0) begin
        fail($sformatf("fe_ready high while the core domain is in reset (%0d low, %0d high edges)", core_low_edges, core_high_edges));
      end
      if (disp_valid !== '0) begin
        fail("disp_valid high while the core domain is in reset");
      end
    end
    if (expect_ready_low && fe_ready !== 1'b0) begin
      fail("fe_ready high while the memory test runs");
    end
    // The reset reaches the output registers on the third edge that sees rst_n low
    if ((rst_n || core_low_edges >= 3) && ($isunknown(fe_ready) || $isunknown(disp_valid))) begin
      fail("fe_ready or disp_valid unknown");
    end

    // The design ignores inputs in reset, so drive noise there
    if (!rst_n || in_reset) begin
      fe_pending = 1'b0;
      if (noise_on && ignored) begin
        fe_valid = in_reset && random_word() % 2 == 0;
        fe_group = random_group();
        disp_credit = 4'(random_below(16));
        cmt_free = {random_word(), random_word(), random_word()};
        rdr_valid = random_word() % 2 == 0;
        rdr_target = 16'(random_word());
      end else begin
        fe_valid = 1'b0;
        disp_credit = '0;
        cmt_free = '0;
        rdr_valid = 1'b0;
      end
      if (fe_valid && fe_ready) begin
        fail("a group was taken while the core domain is in reset");
      end
      ->step_done;
      return;
    end
    if (core_was_reset && core_high_edges == 3) begin
      reset_core_state();
      core_ran = 1'b1;
      if (fe_ready !== 1'b1 && !expect_ready_low) begin
        fail("fe_ready low in the first cycle after the core reset ends");
      end
    end

    // Dispatch
    lanes = 0;
    for (int lane = 0; lane < W; lane++) begin
      lanes += int'(disp_valid[lane]);
    end
    cycle_first_seq = rob_tail;
    if (lanes > 0 && arm_mode != ARM_NONE && fire_cycle < 0) begin
      trigger_seq = rob_tail;
    end
    first_uop = uop_t'(disp_uop[0 +: UOP_BITS]);
    if (fe_ready !== 1'b1) begin
      ready_low_cycle = now;
    end
    skip_invalid();
    empty_dispatch(lanes, first_uop, core_release_cycle + 2);
    restart_dispatch(lanes, lanes > 0 ? send_of_tag[first_uop.fetch_tag] : -1);
    check_group(disp_valid, disp_uop);
    if (lanes > 0 && arm_mode != ARM_NONE && fire_cycle < 0) begin
      fire_cycle = now + arm_offset;
    end
    credits_in_use += lanes;
    if (credits_in_use > CREDITS_AFTER_RESET) begin
      fail($sformatf("%0d micro-ops dispatched without credit", credits_in_use - CREDITS_AFTER_RESET));
    end
    jitter = random_below(credit_jitter + 1);
    credit_due[(now + credit_delay + jitter) % 256] += lanes;
    apply_rollbacks();

    watch_stall(lanes);

    // Credits
    credit_backlog += credit_due[now % 256];
    credit_due[now % 256] = 0;
    if (!credit_hold && credit_backlog > 0) begin
      value = 16'(credit_backlog > 8 ? 8 : credit_backlog);
      disp_credit = value[3:0];
      credit_backlog -= int'(value);
      credits_in_use -= int'(value);
    end else begin
      disp_credit = '0;
    end

    // Commit
    cmt_free = '0;
    if (commit_on) begin
      cmt_free = commit_step(commit_slots, commit_latency);
    end
    restart_record(cmt_free, credits_in_use);

    // Redirects
    rdr_valid = 1'b0;
    rdr_target = 16'(random_word());
    if (direct_mode != ARM_NONE) begin
      rdr_valid = 1'b1;
      rdr_target = fire(direct_mode, direct_target);
      fired++;
      direct_mode = ARM_NONE;
    end else if (fire_cycle >= 0 && now == fire_cycle) begin
      target = choose_target(arm_mode, trigger_seq, arm_depth);
      if (target >= 0) begin
        rdr_valid = 1'b1;
        rdr_target = fire(arm_mode, target);
        first_target = target;
        fired++;
        arm_mode = ARM_NONE;
        if (arm2_mode != ARM_NONE) begin
          fire2_cycle = now + arm2_offset;
        end
      end
      fire_cycle = -1;
    end else if (fire2_cycle >= 0 && now == fire2_cycle) begin
      target = choose_target(arm2_mode, first_target, arm_depth);
      if (target >= 0) begin
        rdr_valid = 1'b1;
        rdr_target = fire(arm2_mode, target);
        fired++;
      end
      arm2_mode = ARM_NONE;
      fire2_cycle = -1;
    end

    // The design ignores commit reports and redirects while the memory test runs
    if (bist_noise) begin
      cmt_free = {random_word(), random_word(), random_word()};
      rdr_valid = random_word() % 2 == 0;
      rdr_target = 16'(random_word());
    end

    // Fetch
    if (!fe_pending && fetch_on && next_file_group < fetch_end && random_below(100) >= fetch_gap
        && now % fetch_every == 0) begin
      fe_pending = 1'b1;
      fe_mask = fetch_mask;
    end
    if (fetch_on && !fe_pending && next_file_group < fetch_end) begin
      aligned = 1'b0;
    end
    fe_valid = fe_pending;
    fe_group = random_group();
    if (fe_pending) begin
      fe_group = fetch_group(next_file_group, fe_mask);
    end
    if (fe_pending && fe_ready) begin
      accept_group(next_file_group, fe_mask, now);
      next_file_group++;
      if (fetch_wrap && next_file_group >= group_count) begin
        next_file_group = 0;
      end
      fe_pending = 1'b0;
    end

    if (errors > error_limit) begin
      finish_run();
    end
    ->step_done;
  endtask

  always @(negedge clk) begin
    core_step();
  end

  // Rename must move while instructions wait and nothing that the bench can see holds it: tags
  // in every bank (two per predicate bank), log entries and credits for a whole group, no redirect,
  // reset or memory test close by
  bit stall_watch = 1'b1;
  int stall_cycles = 0;

  function automatic void watch_stall(int lanes);
    bit waiting;
    bit held;
    skip_invalid();
    waiting = lanes == 0 && !resync && expect_send < send_count && send_cycle[expect_send] + 12 <= now;
    held = !stall_watch || expect_ready_low || now - core_release_cycle < 40 || now - last_redirect_cycle < 200
           || rollbacks.size() > 0 || CREDITS_AFTER_RESET - credits_in_use < W || LOG_DEPTH - in_flight() < W;
    if (waiting && !held) begin
      held = stall_reason() != "";
    end
    stall_cycles = waiting && !held ? stall_cycles + 1 : 0;
    if (stall_cycles == 16) begin
      fail($sformatf("rename stopped for 16 cycles with instructions waiting, %0d micro-ops in flight and nothing full",
                     in_flight()));
    end
  endfunction

  // Start the model again after a core reset
  task automatic reset_core_state();
    reset_model(now);
    start_resync(now - 1, 0);
    credits_in_use = 0;
    credit_backlog = 0;
    for (int i = 0; i < 256; i++) begin
      credit_due[i] = 0;
    end
    fire_cycle = -1;
    fire2_cycle = -1;
    arm_mode = ARM_NONE;
    arm2_mode = ARM_NONE;
  endtask

  // Register port: one request at a time from a small command table
  typedef struct {
    bit          we;
    logic [11:0] addr;
    logic [31:0] wdata;
  } rp_command_t;

  rp_command_t rp_queue [$];
  bit          rp_busy = 1'b0;
  bit          rp_last_req = 1'b0;
  bit          rp_last_we = 1'b0;
  bit          rp_last_counted = 1'b0;
  logic [31:0] rp_result = '0;
  int          rp_done = 0;
  int          rp_issued = 0;
  longint      rp_cycle = 0;
  longint      rp_ack_core_cycle = 0;
  int          rp_low_edges = 0;
  int          rp_high_edges = 1000;
  bit          rp_was_reset = 1'b0;
  event        rp_step_done;

  // Times of the last rp_ack and of the last bist_done rise, as rp_clk edges
  realtime ack_edge_ns = 0;
  realtime bist_start_ns = 0;
  realtime done_edge_ns = 0;
  bit      done_seen = 1'b0;
  bit      previous_done = 1'b0;

  // Register-port model of BIST and configuration
  logic [31:0] control_value = 32'h3;
  logic [31:0] scratch_value = '0;
  bit          bist_pins_zero = 1'b0;

  task automatic rp_step();
    bit in_reset;
    rp_cycle++;
    if (!rp_rst_n) begin
      rp_low_edges++;
      rp_high_edges = 0;
      rp_was_reset = 1'b1;
    end else begin
      rp_high_edges++;
      rp_low_edges = 0;
    end
    in_reset = (!rp_rst_n && rp_low_edges >= 3) || (rp_rst_n && rp_was_reset && rp_high_edges <= 2);

    // Acknowledge only the request sampled at the last edge
    if (!rp_was_reset || rp_low_edges == 1 || rp_low_edges == 2) begin
      // the first two edges of a reset may still acknowledge
    end else if (rp_ack !== (rp_last_req && rp_last_counted)) begin
      fail($sformatf("rp_ack is %b, expected %b", rp_ack, rp_last_req && rp_last_counted));
    end
    if (!(rp_ack === 1'b1 && !rp_last_we) && rp_rdata !== '0 && !(rp_low_edges inside {1, 2}) && rp_was_reset) begin
      fail($sformatf("rp_rdata is %h outside a read acknowledge", rp_rdata));
    end
    if (in_reset && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
      fail("bist_done or bist_fail high while the register port is in reset");
    end
    if (bist_pins_zero && rp_was_reset && !(rp_low_edges inside {1, 2}) && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
      fail("bist_done or bist_fail high before any test");
    end
    // Record the rp_clk edges that raised rp_ack and bist_done
    if (rp_ack === 1'b1) begin
      ack_edge_ns = $realtime - rp_half;
    end
    if (bist_done === 1'b1 && !previous_done) begin
      done_edge_ns = $realtime - rp_half;
      done_seen = 1'b1;
    end
    previous_done = bist_done === 1'b1;
    if (rp_last_req && rp_ack === 1'b1) begin
      rp_result = rp_rdata;
      rp_ack_core_cycle = cycle;
      rp_done++;
    end else if (rp_last_req) begin
      rp_done++;
    end

    // Next request
    rp_last_req = 1'b0;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = 12'(random_word());
    rp_wdata = random_word();
    if (rp_queue.size() > 0) begin
      rp_command_t command;
      command = rp_queue.pop_front();
      rp_req = 1'b1;
      rp_we = command.we;
      rp_addr = command.addr;
      rp_wdata = random_word();
      if (command.we) begin
        rp_wdata = command.wdata;
      end
      rp_last_req = 1'b1;
      rp_last_we = command.we;
      rp_issued++;
    end
    // The request is sampled at the next edge, which counts if the domain runs by then
    rp_last_counted = rp_rst_n && (!rp_was_reset || rp_high_edges >= 2);
    ->rp_step_done;
  endtask

  always @(negedge rp_clk) begin
    rp_step();
  end

  // Access tasks
  task automatic rp_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    rp_command_t command;
    int ticket;
    command.we = we;
    command.addr = addr;
    command.wdata = wdata;
    rp_queue.push_back(command);
    ticket = rp_issued + rp_queue.size();
    while (rp_done < ticket) begin
      @(rp_step_done);
    end
    rdata = rp_result;
  endtask

  task automatic rp_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    rp_access(1'b1, addr, wdata, rdata);
    if (addr == RP_CONTROL) begin
      control_value = wdata & 32'h3;
    end
    if (addr == RP_SCRATCH) begin
      scratch_value = wdata;
    end
  endtask

  task automatic rp_read(input logic [11:0] addr, output logic [31:0] rdata);
    rp_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic rp_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                           input string what);
    logic [31:0] rdata;
    rp_read(addr, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, rdata, value, mask));
    end
  endtask

  // Progress lines carry the core cycle
  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_rp_cycles(int count);
    repeat (count) @(rp_step_done);
  endtask

  function automatic bit stream_done();
    bit delivered;
    skip_invalid();
    delivered = expect_send >= send_count;
    if (resync) begin
      delivered = 1'b1;
      for (int send = send_count - 1; send >= 0 && send_cycle[send] > resync_cycle; send--) begin
        if (first_valid_slot(send) < 8) begin
          delivered = 1'b0;
        end
      end
    end
    return !fe_pending && (!fetch_on || next_file_group >= fetch_end) && delivered && rollbacks.size() == 0;
  endfunction

  // Stop fetching and wait until every micro-op is dispatched and committed and every credit is back
  task automatic drain(int timeout, string what);
    int waited;
    fetch_on = 1'b0;
    commit_on = 1'b1;
    credit_hold = 1'b0;
    waited = 0;
    while (!(stream_done() && in_flight() == 0 && credits_in_use == 0) && waited < timeout) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("%s: no drain within %0d cycles (%0d micro-ops in flight, %0d credits out, resync %0d)",
                     what, timeout, in_flight(), credits_in_use, resync));
    end
    aligned = 1'b1;
    block_pos = 0;
  endtask

  // Wait until the front end has delivered all groups sent so far
  task automatic wait_stream(int timeout, string what);
    int waited;
    waited = 0;
    while (!stream_done() && waited < timeout) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("%s: stream stalled for %0d cycles (fe_ready %b, %0d in flight)", what, timeout, fe_ready, in_flight()));
    end
  endtask

  // Resets at their minimum length: rst_n 30 clk cycles, rp_rst_n 4 rp_clk cycles
  localparam int CORE_RESET_CYCLES = 30;
  localparam int RP_RESET_CYCLES = 4;

  task automatic core_reset(int length);
    @(step_done);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic rp_reset(int length);
    @(rp_step_done);
    rp_rst_n = 1'b0;
    if (control_value != 32'h3) begin
      fusion_state = 2;
      elim_state = 2;
    end
    wait_rp_cycles(length);
    rp_rst_n = 1'b1;
    control_value = 32'h3;
    scratch_value = '0;
  endtask

  // Both resets together, then wait for the core domain to follow CONTROL
  task automatic power_up();
    fork
      core_reset(CORE_RESET_CYCLES);
      rp_reset(RP_RESET_CYCLES);
    join
    wait_cycles(4);
    wait_rp_cycles(14);
    fusion_state = 1;
    elim_state = 1;
  endtask

  // Change CONTROL with traffic stopped, so that no group sees a mixed setting
  task automatic set_control(logic [31:0] value);
    fusion_state = 2;
    elim_state = 2;
    rp_write(RP_CONTROL, value);
    wait_rp_cycles(14);
    wait_cycles(4);
    fusion_state = int'(value[0]);
    elim_state = int'(value[1]);
  endtask

  // Feed a range of fetch groups and wait for them
  task automatic feed(int first, int last, int timeout, string what);
    next_file_group = first;
    fetch_end = last;
    fetch_on = 1'b1;
    commit_on = 1'b1;
    wait_stream(timeout, what);
  endtask

  task automatic finish_run();
    check_end_state();
    if (restart_open) begin
      restart_unjudged++;
    end
    $display("empty block: %0d groups dispatched in the cycle expected, %0d late after a stall", empty_exact, empty_stalled);
    $display("restart: %0d recoveries restarted in the one cycle expected, %0d in one of the cycles that the guesses of the group renamed in cycle 0 give, %0d late after a stall, %0d not judged",
             restart_exact, restart_choice, restart_stalled, restart_unjudged);
    $display("predicate rank: %0d groups checked against the rotation or, where the rotated bank is more than %0d tags short, the most free bank (%0d such ranks replayed), %0d learned from their first destination after a redirect",
             pred_exact, PRED_SHORT_LIMIT, pred_moved, pred_learned);
    $display("summary: %0d groups, %0d micro-ops dispatched, %0d committed, %0d fused, %0d moves eliminated, %0d checkpoints, %0d redirects",
             groups_dispatched, uops_dispatched, uops_committed, fused_seen, elim_seen, ckpt_taken, redirects);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Every tag is free or mapped once nothing is in flight
  function automatic void check_end_state();
    int mapped [4][TAG_SPACE];
    if (in_flight() != 0 || rob_tail < rob_head) begin
      return;
    end
    for (int c = 1; c < 4; c++) begin
      for (int t = 0; t < TAG_SPACE; t++) begin
        mapped[c][t] = 0;
      end
      for (int a = 0; a < class_archs(c); a++) begin
        mapped[c][map_now[c][a]]++;
      end
      for (int t = 0; t < class_tags(c); t++) begin
        if (refs[c][t] != mapped[c][t]) begin
          fail($sformatf("class %0d tag %0d counted %0d but mapped %0d times", c, t, refs[c][t], mapped[c][t]));
        end
      end
    end
  endfunction

  // Stop reason of the last probe
  string probe_reason = "";

  // Withhold commits and feed groups until rename stops, then check that a full structure explains it
  task automatic exhaust_probe(int first, int last, string what, bit figure = 1'b1);
    int quiet;
    int waited;
    string reason;
    commit_on = 1'b0;
    next_file_group = first;
    fetch_end = last;
    fetch_on = 1'b1;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < 3000 && !stream_done()) begin
      wait_cycles(1);
      waited++;
      quiet = last_dispatch_cycle == now ? 0 : quiet + 1;
    end
    reason = stall_reason();
    probe_reason = reason;
    if (stream_done()) begin
      fail($sformatf("%s: every group was renamed, nothing ran out", what));
    end else if (reason == "" && CREDITS_AFTER_RESET - credits_in_use >= W) begin
      fail($sformatf("%s: rename stopped with %0d micro-ops in flight and nothing full", what, in_flight()));
    end else begin
      $display("%s: rename stopped with %0d micro-ops in flight (%s)", what, in_flight(),
               reason == "" ? "credits" : reason);
    end
    if (figure) begin
      $display("FIGURE %s_in_flight %0d", what, in_flight());
    end

    // Commit one instruction at a time, so that the banks drain unevenly and a lost tag shows as
    // a stop that the bench can't explain
    for (int i = 0; i < trickle_steps; i++) begin
      commit_slots = 1;
      commit_on = 1'b1;
      wait_cycles(1);
      commit_on = 1'b0;
      wait_cycles(5);
    end
    commit_slots = CMT_SLOTS;
  endtask

  int trickle_steps = 40;

  // Wait for the first dispatch after a restart, then for the stream to settle
  task automatic wait_resumed(int timeout, string what);
    int waited;
    longint start;
    start = uops_dispatched;
    waited = 0;
    while ((resync || rollbacks.size() > 0 || uops_dispatched == start) && waited < timeout) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("%s: no dispatch within %0d cycles of the restart", what, timeout));
    end
  endtask

  task automatic wait_in_flight(int count, int timeout, string what);
    int waited;
    waited = 0;
    while (in_flight() < count && waited < timeout) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("%s: only %0d micro-ops in flight after %0d cycles", what, in_flight(), timeout));
    end
  endtask

  // Arm one redirect, or a pair, and wait until the stream runs again
  task automatic redirect_once(int mode, int offset, int depth, int mode2, int offset2, string what,
                               bit required = 1'b1);
    int fired_before;
    int waited;
    fired_before = fired;
    arm_depth = depth;
    arm_offset = offset;
    arm2_mode = mode2;
    arm2_offset = offset2;
    fire_cycle = -1;
    arm_mode = mode;
    waited = 0;
    while (fired == fired_before && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (fired == fired_before) begin
      if (required) begin
        fail($sformatf("%s: no redirect target found", what));
      end
      arm_mode = ARM_NONE;
      arm2_mode = ARM_NONE;
      return;
    end
    if (mode2 != ARM_NONE) begin
      wait_cycles(offset2 + 1);
    end
    wait_resumed(400, what);
  endtask

  int slow_credit_extra = 0;

  // Sustained workload, then an idle window
  task automatic run_workload();
    longint first_cycle;
    longint first_uops;
    realtime first_ns;
    longint last_cycle;
    longint last_uops;
    realtime last_ns;
    real rate;
    load_case("workload");
    void'($value$plusargs("slow_credit_extra=%d", slow_credit_extra));
    bist_pins_zero = 1'b1;
    power_up();
    credit_delay = 1;
    commit_latency = 1;
    commit_slots = CMT_SLOTS;
    next_file_group = 0;
    fetch_end = group_count;
    fetch_on = 1'b1;
    commit_on = 1'b1;
    wait_resumed(200, "workload start");
    wait_cycles(40);
    note("workload: sustained window starts");
    first_cycle = now;
    first_uops = uops_dispatched;
    first_ns = $realtime;
    wait_cycles(2000);
    last_cycle = now;
    last_uops = uops_dispatched;
    last_ns = $realtime;
    rate = real'(last_uops - first_uops) / real'(last_cycle - first_cycle);
    $display("FIGURE uops_per_cycle %0.3f", rate);
    $display("FIGURE rename_width %0d", W);
    $display("FIGURE workload_start_ns %0.3f", first_ns);
    $display("FIGURE workload_end_ns %0.3f", last_ns);
    if (rate < real'(W)) begin
      fail($sformatf("workload: %0.3f micro-ops per cycle, below the rename width %0d", rate, W));
    end

    // A credit is away for 5 cycles, so dispatch may hold each micro-op 64 / W - 5 cycles longer (3 at
    // W = 8) before the credits limit the stream
    credit_delay = 1 + CREDITS_AFTER_RESET / W - 5 + slow_credit_extra;
    note($sformatf("workload: credits returned %0d cycles later", credit_delay - 1));
    wait_cycles(40);
    first_cycle = now;
    first_uops = uops_dispatched;
    wait_cycles(400);
    rate = real'(uops_dispatched - first_uops) / real'(now - first_cycle);
    $display("FIGURE slow_credit_uops_per_cycle %0.3f", rate);
    if (rate < real'(W)) begin
      fail($sformatf("workload: %0.3f micro-ops per cycle with credits %0d cycles later", rate, credit_delay - 1));
    end
    credit_delay = 1;
    drain(2000, "workload");

    // Idle window: clock running, no group, redirect or commit
    note("workload: idle window starts");
    first_ns = $realtime;
    first_uops = uops_dispatched;
    wait_cycles(2100);
    last_ns = $realtime;
    if (uops_dispatched != first_uops) begin
      fail("workload: micro-ops dispatched in the idle window");
    end
    $display("FIGURE idle_start_ns %0.3f", first_ns);
    $display("FIGURE idle_end_ns %0.3f", last_ns);
  endtask

  // Fused pairs with fusion on, off and switched in mid-traffic
  task automatic run_fusion();
    longint fused_before;
    load_case("fusion");
    power_up();
    fusion_guaranteed = 1'b1;
    credit_delay = 1;
    commit_latency = 3;
    note("fusion: enabled");
    feed(0, group_count, 20 * group_count + 200, "fusion enabled");
    drain(1000, "fusion enabled");
    $display("FIGURE fused_pairs %0d", fused_seen);
    if (fused_seen == 0) begin
      fail("fusion: no pair was fused");
    end
    note("fusion: disabled");
    set_control(32'h2);
    fused_before = fused_seen;
    feed(0, group_count, 20 * group_count + 200, "fusion disabled");
    drain(1000, "fusion disabled");
    if (fused_seen != fused_before) begin
      fail("fusion: pairs fused while disabled");
    end
    note("fusion: enabled again in mid-traffic");
    next_file_group = 0;
    fetch_end = group_count;
    fetch_on = 1'b1;
    fetch_gap = 20;
    wait_cycles(20);
    fusion_state = 2;
    rp_write(RP_CONTROL, 32'h3);
    wait_rp_cycles(14);
    wait_cycles(20);
    fusion_state = 1;
    wait_stream(20 * group_count + 200, "fusion switched");
    drain(1000, "fusion switched");
    rp_expect(RP_CONTROL, 32'hFFFF_FFFF, 32'h3, "fusion");
  endtask

  // Cracked instructions at full rate and with bubbles
  task automatic run_crack();
    longint first_cycle;
    longint first_uops;
    load_case("crack");
    power_up();
    credit_delay = 1;
    commit_latency = 4;
    next_file_group = 0;
    fetch_end = group_count;
    fetch_on = 1'b1;
    commit_on = 1'b1;
    wait_resumed(200, "crack start");
    first_cycle = now;
    first_uops = uops_dispatched;
    wait_stream(20 * group_count + 200, "crack");
    $display("FIGURE crack_uops_per_cycle %0.3f",
             real'(uops_dispatched - first_uops) / real'(last_dispatch_cycle - first_cycle + 1));
    drain(1000, "crack");
    note("crack: with fetch bubbles, credit and commit delays");
    fetch_gap = 40;
    credit_jitter = 6;
    commit_latency = 12;
    commit_slots = 3;
    feed(0, group_count, 40 * group_count + 400, "crack with bubbles");
    drain(2000, "crack with bubbles");
  endtask

  // Move elimination on, off and on again
  task automatic run_moves();
    longint elim_before;
    load_case("moves");
    power_up();
    elim_guaranteed = 1'b1;
    credit_delay = 1;
    commit_latency = 3;
    feed(0, group_count, 20 * group_count + 200, "moves");
    drain(1000, "moves");
    $display("FIGURE moves_eliminated %0d", elim_seen);
    if (elim_seen == 0) begin
      fail("moves: no move was eliminated");
    end
    note("moves: elimination disabled");
    set_control(32'h1);
    elim_before = elim_seen;
    feed(0, group_count, 20 * group_count + 200, "moves disabled");
    drain(1000, "moves disabled");
    if (elim_seen != elim_before) begin
      fail("moves: moves eliminated while disabled");
    end
    note("moves: enabled, with commit delays");
    set_control(32'h3);
    commit_latency = 15;
    commit_slots = 2;
    credit_jitter = 4;
    feed(0, group_count, 30 * group_count + 400, "moves delayed");
    drain(2000, "moves delayed");
  endtask

  // Redirects at each offset after a group leaves rename, second redirects during a walk,
  // then a long run and a probe for leaked tags
  task automatic run_redirect();
    int modes [3];
    load_case("redirect");
    power_up();
    credit_delay = 1;
    commit_latency = 40;
    fetch_wrap = 1'b1;
    next_file_group = 0;
    fetch_end = group_count;
    fetch_on = 1'b1;
    commit_on = 1'b1;
    wait_in_flight(160, 400, "redirect warm-up");
    modes[0] = ARM_CKPT;
    modes[1] = ARM_LOG_KEEP;
    modes[2] = ARM_LOG_DROP;
    for (int offset = 0; offset <= 4; offset++) begin
      foreach (modes[m]) begin
        note($sformatf("redirect: kind %0d at offset %0d", modes[m], offset));
        redirect_once(modes[m], offset, 0, ARM_NONE, 0, "redirect single");
        wait_in_flight(120, 400, "redirect refill");
      end
    end
    for (int offset = 1; offset <= 16; offset++) begin
      note($sformatf("redirect: second redirect at offset %0d", offset));
      redirect_once(ARM_DEEP_CKPT, 0, 16, ARM_CKPT, offset, "checkpoint then checkpoint");
      wait_in_flight(120, 400, "redirect refill");
      redirect_once(ARM_DEEP_CKPT, 0, 16, ARM_LOG_KEEP, offset, "checkpoint then log");
      wait_in_flight(120, 400, "redirect refill");
      redirect_once(ARM_DEEP_LOG, 0, 16, ARM_LOG_DROP, offset, "log then log");
      wait_in_flight(120, 400, "redirect refill");
    end
    note("redirect: long run");
    for (int i = 0; i < 24; i++) begin
      redirect_once(ARM_CKPT + random_below(5), random_below(5), random_below(60), ARM_NONE, 0, "long run", 1'b0);
      wait_cycles(10 + random_below(30));
    end
    drain(3000, "redirect");
    check_end_state();
    feed(0, 64, 1000, "redirect spread");
    drain(1000, "redirect spread");
    exhaust_probe(64, 128, "redirect_probe");
    drain(3000, "redirect probe");
  endtask

  // Present a redirect in the next cycle, naming a dispatched micro-op directly
  task automatic redirect_now(int mode, int target, string what);
    int fired_before;
    fired_before = fired;
    direct_mode = mode;
    direct_target = target;
    wait_cycles(2);
    if (fired == fired_before) begin
      fail($sformatf("%s: redirect not presented", what));
    end
  endtask

  // Throughput of one section of the program, fed after a drain
  task automatic section_rate(int first, int last, string what, output real rate);
    longint first_cycle;
    longint first_uops;
    next_file_group = first;
    fetch_end = last;
    fetch_on = 1'b1;
    commit_on = 1'b1;
    wait_resumed(200, what);
    first_cycle = last_dispatch_cycle;
    first_uops = uops_dispatched;
    while (!stream_done() && now - last_dispatch_cycle < 200) begin
      wait_cycles(1);
    end
    if (!stream_done()) begin
      fail($sformatf("%s: rename stopped", what));
    end
    rate = real'(uops_dispatched - first_uops) / real'(last_dispatch_cycle - first_cycle);
  endtask

  // Sections of the exhaust vectors, in fetch groups
  localparam int EX_INT = 0;
  localparam int EX_VEC = 64;
  localparam int EX_PRED = 128;
  localparam int EX_LOG = 152;
  localparam int EX_CKPT = 232;
  localparam int EX_CREDIT = 312;
  localparam int EX_FLAG = 336;
  localparam int EX_STRESS = 464;
  localparam int EX_INT_BANKS = 592;
  localparam int EX_VEC_BANKS = 720;
  localparam int EX_INT_WRITERS = 848;
  localparam int EX_VEC_WRITERS = 912;
  localparam int EX_END = 976;

  // Full structures: tags, log, checkpoints and credits, then the flag loops at a long commit latency
  task automatic run_exhaust();
    real rate;
    int most_checkpoints;
    int target;
    load_case("exhaust");
    if (group_count != EX_END) begin
      fail($sformatf("exhaust: %0d fetch groups, the bench expects the sections of %0d", group_count, EX_END));
    end
    power_up();
    credit_delay = 1;
    commit_latency = 2;

    // Tags of each class, once with commits to spread them over the banks and once without
    note("exhaust: integer tags");
    feed(EX_INT, EX_VEC, 1000, "exhaust integer spread");
    drain(1000, "exhaust integer spread");
    exhaust_probe(EX_INT, EX_VEC, "exhaust_integer");
    drain(1000, "exhaust integer");
    note("exhaust: vector tags");
    feed(EX_VEC, EX_PRED, 1000, "exhaust vector spread");
    drain(1000, "exhaust vector spread");
    exhaust_probe(EX_VEC, EX_PRED, "exhaust_vector");
    drain(1000, "exhaust vector");
    note("exhaust: predicate and flag tags");
    feed(EX_PRED, EX_LOG, 1000, "exhaust predicate spread");
    drain(1000, "exhaust predicate spread");
    exhaust_probe(EX_PRED, EX_LOG, "exhaust_predicate");
    drain(1000, "exhaust predicate");

    // Log entries, then redirects while it is full: one undoes nothing, one undoes everything
    note("exhaust: log entries");
    exhaust_probe(EX_LOG, EX_CKPT, "exhaust_log");
    if (in_flight() != LOG_DEPTH) begin
      fail($sformatf("exhaust: log stopped at %0d entries, not %0d", in_flight(), LOG_DEPTH));
    end
    redirect_now(ARM_LOG_KEEP, rob_tail - 1, "log full, undo nothing");
    wait_cycles(20);
    redirect_now(ARM_LOG_DROP, rob_head, "log full, undo everything");
    feed(EX_LOG, EX_LOG + 8, 200, "after undoing the full log");
    drain(1000, "exhaust log");

    // Checkpoints: one branch per rename group, so 64 are taken and the rest go without
    note("exhaust: checkpoints");
    fetch_mask = 8'h0F;
    fetch_every = 2;
    exhaust_probe_all(EX_CKPT, EX_CREDIT, most_checkpoints);
    $display("FIGURE most_live_checkpoints %0d", most_checkpoints);
    if (most_checkpoints != CKPT_COUNT) begin
      fail($sformatf("exhaust: %0d checkpoints live at most, not %0d", most_checkpoints, CKPT_COUNT));
    end
    target = -1;
    for (int seq = rob_head; seq < rob_tail; seq++) begin
      if (rob[seq % ROB_SIZE].ckpt_valid && target < 0 && seq - rob_head > in_flight() / 2) begin
        target = seq;
      end
    end
    redirect_now(ARM_CKPT, target, "all checkpoints live");

    // Fill them again and release the younger half by a log redirect, which finds them by their
    // pointers; the branches after it must take checkpoints again
    exhaust_probe_all(EX_CKPT, EX_CREDIT, most_checkpoints);
    target = -1;
    for (int seq = rob_head; seq < rob_tail; seq++) begin
      if (rob[seq % ROB_SIZE].last && target < 0 && seq - rob_head > in_flight() / 2) begin
        target = seq;
      end
    end
    redirect_now(ARM_LOG_KEEP, target, "all checkpoints live, log redirect");
    exhaust_probe_all(EX_CKPT, EX_CREDIT, most_checkpoints);

    // With all 64 live, a log redirect to the youngest survivor releases none, and one that undoes the
    // oldest releases all, so the branches after it take checkpoints again
    if (ckpt_used != CKPT_COUNT) begin
      fail($sformatf("exhaust: %0d checkpoints live before the log redirects, not %0d", ckpt_used, CKPT_COUNT));
    end
    redirect_now(ARM_LOG_KEEP, rob_tail - 1, "all checkpoints live, log redirect releasing none");
    exhaust_probe_all(EX_CKPT, EX_CREDIT, most_checkpoints);
    if (most_checkpoints != CKPT_COUNT) begin
      fail($sformatf("exhaust: %0d checkpoints live after a redirect that releases none", most_checkpoints));
    end
    redirect_now(ARM_LOG_DROP, rob_head, "all checkpoints live, log redirect releasing all");
    exhaust_probe_all(EX_CKPT, EX_CREDIT, most_checkpoints);
    if (most_checkpoints != CKPT_COUNT) begin
      fail($sformatf("exhaust: %0d checkpoints live at most after a redirect that releases all", most_checkpoints));
    end
    fetch_mask = 8'hFF;
    fetch_every = 1;
    drain(1000, "exhaust checkpoints");

    // Credits
    note("exhaust: credits withheld");
    credit_hold = 1'b1;
    next_file_group = EX_CREDIT;
    fetch_end = EX_FLAG;
    fetch_on = 1'b1;
    commit_on = 1'b1;
    wait_cycles(100);
    $display("FIGURE credit_stall_in_use %0d", credits_in_use);
    if (credits_in_use <= CREDITS_AFTER_RESET - W || credits_in_use > CREDITS_AFTER_RESET) begin
      fail($sformatf("exhaust: rename stopped with %0d of %0d credits used", credits_in_use, CREDITS_AFTER_RESET));
    end
    credit_hold = 1'b0;
    drain(1000, "exhaust credits");

    // One flag writer per group must run at full width at a commit latency of 24
    commit_latency = 24;
    note($sformatf("exhaust: one flag writer per group, commit latency %0d", commit_latency));
    section_rate(EX_FLAG, EX_STRESS, "exhaust flag writer", rate);
    $display("FIGURE flag_writer_uops_per_cycle %0.3f", rate);
    if (rate < real'(W) * 0.98) begin
      fail($sformatf("exhaust: %0.3f micro-ops per cycle with one flag writer per group", rate));
    end
    drain(1000, "exhaust flag writer");
    note($sformatf("exhaust: predicate bank stress loop, commit latency %0d", commit_latency));
    section_rate(EX_STRESS, EX_INT_BANKS, "exhaust bank stress", rate);
    $display("FIGURE flag_loop_uops_per_cycle %0.3f", rate);
    if (rate < 3.2) begin
      fail($sformatf("exhaust: %0.3f micro-ops per cycle in the predicate bank stress loop, below 3.2", rate));
    end
    drain(2000, "exhaust bank stress");

    // Each bank in turn holds 16 mapped tags, so it must be the one that stops rename, twice
    commit_latency = 2;
    for (int bank = 0; bank < INT_BANKS; bank++) begin
      bank_probe(1, bank, EX_INT_BANKS + 16 * bank, EX_INT_WRITERS, EX_VEC_WRITERS);
    end
    for (int bank = 0; bank < VEC_BANKS; bank++) begin
      bank_probe(2, bank, EX_VEC_BANKS + 16 * bank, EX_VEC_WRITERS, EX_END);
    end
    for (int bank = 0; bank < INT_BANKS; bank++) begin
      refill_probe(1, bank, EX_INT_BANKS + 16 * bank, EX_INT_WRITERS, EX_VEC_WRITERS);
    end
  endtask

  // Loops of one rename group per iteration with 1 to 5 predicate or flag writers, at the stress
  // loop's commit latency. Each must keep the rate of release 1.1, given here in thousandths.
  localparam int PRED_LOOP_GROUPS = 100;
  localparam int PRED_LOOP_FLOOR [5] = '{5000, 5000, 5000, 2912, 3597};

  task automatic run_pred_loops();
    real rate;
    load_case("pred_loops");
    if (group_count != 5 * PRED_LOOP_GROUPS) begin
      fail($sformatf("pred_loops: %0d fetch groups, the bench expects 5 loops of %0d", group_count, PRED_LOOP_GROUPS));
    end
    power_up();
    credit_delay = 1;
    commit_latency = 24;
    for (int writers = 1; writers <= 5; writers++) begin
      note($sformatf("pred_loops: %0d predicate or flag writers per group, commit latency %0d", writers, commit_latency));
      section_rate((writers - 1) * PRED_LOOP_GROUPS, writers * PRED_LOOP_GROUPS, "pred loop", rate);
      $display("FIGURE pred_loop_%0d_uops_per_cycle %0.3f", writers, rate);
      if ($rtoi(rate * 1000.0 + 0.5) < PRED_LOOP_FLOOR[writers - 1]) begin
        fail($sformatf("pred_loops: %0.3f micro-ops per cycle in the %0d-writer loop, below %0.3f", rate, writers,
                       real'(PRED_LOOP_FLOOR[writers - 1]) / 1000.0));
      end
      drain(2000, "pred loop");
    end
  endtask

  // From a core reset, map 16 registers into one bank, then run it empty with commits withheld, twice
  // After a bank ran empty, a tag that commit returns to it while rename is idle must be pre-selected
  // before the next group arrives, so that the group reaches dispatch in the usual number of cycles
  task automatic refill_probe(int cls, int bank, int first, int writers, int writers_end);
    string what;
    int waited;
    what = $sformatf("exhaust refill class %0d bank %0d", cls, bank);
    note(what);
    drain(1000, what);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(4);
    feed(first, first + 16, 400, what);
    drain(1000, what);
    trickle_steps = 0;
    exhaust_probe(writers, writers_end, what, 1'b0);
    trickle_steps = 40;
    fetch_on = 1'b0;
    redirect_now(ARM_LOG_KEEP, rob_tail - 1, {what, ", squash the waiting group"});
    wait_cycles(20);
    for (int step = 0; step < 8 && next_file_group < writers_end; step++) begin
      commit_slots = 1;
      waited = 0;
      while (free_in_bank(cls, bank) == 0 && in_flight() > 0 && waited < 100) begin
        commit_on = 1'b1;
        wait_cycles(1);
        commit_on = 1'b0;
        wait_cycles(5);
        waited++;
      end
      wait_cycles(12);
      fetch_end = next_file_group + 1;
      fetch_on = 1'b1;
      wait_cycles(20);
      fetch_on = 1'b0;
    end
    commit_slots = CMT_SLOTS;
    drain(1000, what);
  endtask

  task automatic bank_probe(int cls, int bank, int first, int writers, int writers_end);
    string what;
    string expected;
    what = $sformatf("exhaust class %0d bank %0d", cls, bank);
    note(what);
    drain(1000, what);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(4);
    feed(first, first + 16, 400, what);
    drain(1000, what);
    expected = $sformatf("class %0d bank %0d empty", cls, bank);
    trickle_steps = 8;
    for (int pass = 0; pass < 2; pass++) begin
      exhaust_probe(writers, writers_end, what, 1'b0);
      if (probe_reason != expected) begin
        fail($sformatf("%s: rename stopped with %s, expected %s", what,
                       probe_reason == "" ? "nothing full" : probe_reason, expected));
      end
      drain(1000, what);
    end
    trickle_steps = 40;
  endtask

  // Feed a section with commits withheld to its end, recording the most live checkpoints
  task automatic exhaust_probe_all(int first, int last, output int most);
    int quiet;
    commit_on = 1'b0;
    next_file_group = first;
    fetch_end = last;
    fetch_on = 1'b1;
    most = 0;
    quiet = 0;
    while ((quiet < 40 || now - last_redirect_cycle < 200) && !stream_done()) begin
      wait_cycles(1);
      quiet = last_dispatch_cycle == now ? 0 : quiet + 1;
      if (ckpt_used > most) begin
        most = ckpt_used;
      end
    end
    if (!stream_done() && stall_reason() == "") begin
      fail($sformatf("exhaust: rename stopped with %0d micro-ops in flight and nothing full", in_flight()));
    end
  endtask

  // Random traffic with redirects, withheld credits and commit delays
  task automatic run_random();
    int epochs;
    int second;
    load_case("random");
    power_up();
    fetch_wrap = 1'b1;
    next_file_group = 0;
    fetch_end = group_count;
    fetch_on = 1'b1;
    commit_on = 1'b1;
    if (!$value$plusargs("epochs=%d", epochs)) begin
      epochs = 40;
    end
    for (int epoch = 0; epoch < epochs; epoch++) begin
      fetch_gap = random_below(60);
      if (random_below(4) != 0) begin
        fetch_gap = 0;
      end
      credit_delay = 1 + random_below(6);
      credit_jitter = random_below(4);
      commit_latency = 1 + random_below(40);
      commit_slots = 1 + random_below(CMT_SLOTS);
      credit_hold = random_below(6) == 0;
      commit_on = random_below(8) != 0;
      wait_cycles(10 + random_below(40));
      credit_hold = 1'b0;
      commit_on = 1'b1;
      if (random_below(3) != 0) begin
        second = ARM_CKPT + random_below(3);
        if (random_below(3) != 0) begin
          second = ARM_NONE;
        end
        redirect_once(ARM_CKPT + random_below(5), random_below(6), random_below(80), second, 1 + random_below(20),
                      "random", 1'b0);
      end
      wait_cycles(10 + random_below(40));
    end
    drain(4000, "random");
  endtask

  // Count clk rising edges up to a time, from the clock generator's own edges
  function automatic longint clk_edges_until(realtime t);
    realtime period;
    period = clk_low + clk_high;
    if (t < clk_low) begin
      return 0;
    end
    return longint'($floor((t - clk_low) / period + 1.0e-6)) + 1;
  endfunction

  // ID reads 0x4859_0100 plus the rename width
  localparam logic [31:0] ID_VALUE = 32'h4859_0100 + 32'(W);

  // Macro sets for the memory test
  localparam logic [63:0] ALL_MACROS = (64'h1 << MACRO_COUNT) - 1;
  localparam logic [63:0] EVEN_MACROS = 64'h5555_5555_5555_5555;

  // BIST_STATUS bits
  localparam logic [31:0] ST_BUSY = 32'h1;
  localparam logic [31:0] ST_DONE = 32'h2;
  localparam logic [31:0] ST_FAIL = 32'h4;
  localparam logic [31:0] ST_REFUSED = 32'h8;
  localparam logic [31:0] ST_CORE_RESET = 32'h10;

  task automatic read_status(output logic [31:0] status);
    rp_read(RP_BIST_STATUS, status);
    if (status[31:5] !== '0) begin
      fail($sformatf("BIST_STATUS unused bits read %h", status));
    end
  endtask

  // Wait until BIST_STATUS.busy clears
  task automatic wait_not_busy(int rp_timeout, output logic [31:0] status, input string what);
    int waited;
    waited = 0;
    read_status(status);
    while (status[0] && waited < rp_timeout) begin
      wait_rp_cycles(3);
      waited += 5;
      read_status(status);
    end
    if (status[0]) begin
      fail($sformatf("%s: BIST still busy after %0d rp_clk cycles", what, rp_timeout));
    end
  endtask

  // Move the stuck bit around a set of macros, one macro per core cycle, so that one test can fail
  // several of them
  logic [63:0] stuck_set = '0;
  int          stuck_turn = 0;

  always @(negedge clk) begin
    if (stuck_set != '0) begin
      stuck_turn = (stuck_turn + 1) % 64;
      while (!stuck_set[stuck_turn]) begin
        stuck_turn = (stuck_turn + 1) % 64;
      end
      hy_bench_pkg::stuck_macro = stuck_turn;
    end
  end

  // One memory test on an empty core, with a stuck bit in a set of macros or none
  task automatic bist_run(logic [63:0] macros, int bit_index, bit value, string what);
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [63:0] expect_flags;
    realtime start_ns;
    longint start_cycle;
    longint march;
    int parked_group;
    hy_bench_pkg::stuck_bit = bit_index;
    hy_bench_pkg::stuck_value = value;
    stuck_set = macros;
    expect_flags = macros;
    note($sformatf("bist: %s", what));
    done_seen = 1'b0;
    rp_write(RP_BIST_CTRL, 32'h1);
    start_ns = ack_edge_ns;
    bist_start_ns = ack_edge_ns;
    start_cycle = cycle;
    read_status(status);
    if (status[4:0] !== 5'(ST_BUSY)) begin
      fail($sformatf("bist %s: BIST_STATUS %h after the start, expected busy alone", what, status));
    end
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist %s: bist_done or bist_fail high after the start", what));
    end

    // While the test runs, offer a group and noise on the commit and redirect ports
    while (cycle < start_cycle + 40) begin
      wait_cycles(1);
    end
    expect_ready_low = 1'b1;
    bist_noise = 1'b1;
    parked_group = next_file_group;
    fetch_end = next_file_group + 1;
    fetch_on = 1'b1;
    while (cycle < start_cycle + 560) begin
      wait_cycles(1);
    end
    read_status(status);
    if (!status[0]) begin
      fail($sformatf("bist %s: busy clear before the test can have ended", what));
    end
    bist_noise = 1'b0;
    expect_ready_low = 1'b0;
    while (!done_seen && cycle < start_cycle + 1200) begin
      wait_cycles(1);
    end
    if (!done_seen) begin
      fail($sformatf("bist %s: bist_done did not rise", what));
    end
    march = clk_edges_until(done_edge_ns) - clk_edges_until(start_ns) + 1;
    if (trace) begin
      $display("trace: bist start ack at %0.3f ns (cycle %0d), done at %0.3f ns (cycle %0d)", start_ns, start_cycle,
               done_edge_ns, cycle);
    end
    $display("FIGURE march_cycles %0d", march);
    if (march < 640) begin
      fail($sformatf("bist %s: bist_done after %0d core cycles, before 640 operations can have run", what, march));
    end
    if (march > 1000) begin
      fail($sformatf("bist %s: %0d core cycles from the start to bist_done", what, march));
    end
    wait_rp_cycles(1);
    if (bist_fail !== (macros != '0)) begin
      fail($sformatf("bist %s: bist_fail pin is %b", what, bist_fail));
    end
    read_status(status);
    if (status[4:0] !== (5'(ST_DONE) | (macros != '0 ? 5'(ST_FAIL) : 5'd0))) begin
      fail($sformatf("bist %s: BIST_STATUS %h after the test", what, status));
    end
    rp_read(RP_BIST_FAIL0, fail0);
    rp_read(RP_BIST_FAIL1, fail1);
    if (fail0 !== expect_flags[31:0] || fail1 !== expect_flags[63:32]) begin
      fail($sformatf("bist %s: fail flags %h %h, expected %h %h", what, fail1, fail0, expect_flags[63:32],
                     expect_flags[31:0]));
    end
    stuck_set = '0;
    hy_bench_pkg::stuck_macro = -1;

    // The parked group goes through once the test has ended
    wait_stream(200, {"bist ", what, " parked group"});
    fetch_end = parked_group + 1;
  endtask

  // Addresses that differ from mapped ones only in high bits
  logic [11:0] alias_addr [5] = '{12'h007, 12'h801, 12'h406, 12'h0F3, 12'hFFF};

  // Register map: full address decode, read-only and unused bits, back-to-back accesses
  task automatic register_checks();
    rp_command_t command;
    logic [31:0] value;
    logic [31:0] rdata;
    note("bist: register map");
    value = random_word();
    command.we = 1'b1;
    command.addr = RP_SCRATCH;
    command.wdata = value;
    rp_queue.push_back(command);
    rp_read(RP_SCRATCH, rdata);
    if (rdata !== value) begin
      fail($sformatf("SCRATCH read in the cycle after its write gives %h, expected %h", rdata, value));
    end
    scratch_value = value;
    rp_write(RP_CONTROL, 32'hFFFF_FFFD);
    rp_expect(RP_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL unused bits");
    rp_write(RP_CONTROL, 32'h3);
    rp_write(RP_ID, 32'h0);
    rp_write(RP_BIST_STATUS, 32'hFFFF_FFFF);
    rp_write(RP_BIST_FAIL0, 32'hFFFF_FFFF);
    rp_expect(RP_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    rp_expect(RP_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a write");
    rp_expect(RP_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL0 after a write");
    rp_expect(RP_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL read");
    foreach (alias_addr[i]) begin
      rp_write(alias_addr[i], 32'hA5A5_5A5A);
      rp_expect(alias_addr[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    rp_expect(RP_SCRATCH, 32'hFFFF_FFFF, scratch_value, "SCRATCH after writes to unmapped addresses");
    rp_expect(RP_CONTROL, 32'hFFFF_FFFF, 32'h3, "CONTROL after writes to unmapped addresses");
  endtask

  // Memory test: pass, failing macros, refusal with micro-ops in flight, then traffic again
  task automatic run_bist();
    logic [31:0] status;
    load_case("workload");
    bist_pins_zero = 1'b1;
    power_up();
    rp_expect(RP_ID, 32'hFFFF_FFFF, ID_VALUE, "bist ID");
    rp_expect(RP_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "bist status after reset");
    register_checks();
    credit_delay = 1;
    commit_latency = 3;
    feed(0, 24, 600, "bist traffic before");
    drain(1000, "bist traffic before");
    bist_pins_zero = 1'b0;
    bist_run('0, 0, 1'b0, "pass");
    drain(1000, "bist after pass");
    bist_run(EVEN_MACROS & ALL_MACROS, 13, 1'b1, "even macros stuck at 1");
    drain(1000, "bist after fail");
    bist_run(~EVEN_MACROS & ALL_MACROS, 27, 1'b0, "odd macros stuck at 0");
    drain(1000, "bist after fail");

    // Refused with micro-ops in flight
    note("bist: start with micro-ops in flight");
    commit_on = 1'b0;
    next_file_group = 24;
    fetch_end = 40;
    fetch_on = 1'b1;
    wait_in_flight(40, 300, "bist refusal setup");
    rp_write(RP_BIST_CTRL, 32'h1);
    read_status(status);
    if (!status[0] && !status[3]) begin
      fail($sformatf("bist refusal: BIST_STATUS %h right after the start", status));
    end
    wait_not_busy(12, status, "bist refusal");
    if (status[4:0] !== 5'(ST_REFUSED)) begin
      fail($sformatf("bist refusal: BIST_STATUS %h, expected refused", status));
    end
    rp_expect(RP_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0, "bist refusal");
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist refusal: bist_done or bist_fail set");
    end
    commit_on = 1'b1;
    wait_stream(600, "bist refusal traffic");
    drain(1000, "bist refusal traffic");

    // Drained, run, then traffic with a redirect resumes without a reset
    bist_run('0, 0, 1'b0, "pass after drain");
    drain(1000, "bist after drain");
    note("bist: traffic after the test");
    commit_latency = 30;
    next_file_group = 40;
    fetch_end = group_count;
    fetch_on = 1'b1;
    wait_in_flight(100, 400, "bist traffic after");
    redirect_once(ARM_CKPT, 2, 0, ARM_NONE, 0, "bist redirect after test");
    redirect_once(ARM_DEEP_LOG, 1, 40, ARM_NONE, 0, "bist log redirect after test");
    wait_cycles(100);
    drain(2000, "bist traffic after");

    // A test stopped in its second element by a register-port reset, then a whole test must pass
    note("bist: test stopped by a register port reset");
    rp_write(RP_BIST_CTRL, 32'h1);
    wait_cycles(130);
    rp_reset(RP_RESET_CYCLES);
    rp_expect(RP_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "bist stopped by a register port reset");
    commit_latency = 3;
    feed(24, 32, 600, "bist traffic after a stopped test");
    drain(1000, "bist traffic after a stopped test");
    bist_run('0, 0, 1'b0, "pass after a stopped test");
    drain(1000, "bist after a stopped test");

    // A group offered in each cycle around the start
    note("bist: a group offered as the test starts");
    for (int offset = 0; offset < 24; offset++) begin
      bist_race(offset);
    end

    // Start while a test runs, and while the core domain is in reset
    note("bist: start while busy");
    rp_write(RP_BIST_CTRL, 32'h1);
    wait_rp_cycles(4);
    rp_write(RP_BIST_CTRL, 32'h1);
    read_status(status);
    if (!status[0] || !status[3]) begin
      fail($sformatf("bist start while busy: BIST_STATUS %h, expected busy and refused", status));
    end
    wait_not_busy(400, status, "bist start while busy");
    if (!status[1] || status[2]) begin
      fail($sformatf("bist start while busy: BIST_STATUS %h at the end, expected done without fail", status));
    end
    note("bist: start during a core reset");
    fork
      core_reset(120);
      begin
        wait_rp_cycles(8);
        rp_expect(RP_BIST_STATUS, ST_CORE_RESET, ST_CORE_RESET, "bist core reset seen");
        rp_write(RP_BIST_CTRL, 32'h1);
        read_status(status);
        if (status[0] || !status[3]) begin
          fail($sformatf("bist start in core reset: BIST_STATUS %h, expected refused", status));
        end
      end
    join
    wait_rp_cycles(4);
    rp_expect(RP_BIST_STATUS, ST_CORE_RESET | ST_BUSY, 32'h0, "bist after core reset");
    note("bist: traffic after a core reset");
    commit_latency = 3;
    feed(0, 40, 800, "bist traffic after reset");
    drain(1000, "bist traffic after reset");
  endtask

  // Start a test and offer one group from a given core cycle after the write is queued. A test that
  // runs must have found nothing in flight when it raised its hold on fe_ready
  task automatic bist_race(int offset);
    logic [31:0] status;
    int sends;
    int waited;
    bit held;
    bit empty_at_hold;
    string what;
    what = $sformatf("bist group offered at offset %0d", offset);
    sends = send_count;
    held = 1'b0;
    empty_at_hold = 1'b0;
    fork
      rp_write(RP_BIST_CTRL, 32'h1);
      begin
        wait_cycles(offset);
        next_file_group = 32 + offset % 8;
        fetch_end = next_file_group + 1;
        fetch_on = 1'b1;
        commit_on = 1'b1;
      end
      begin
        waited = 0;
        while (fe_ready !== 1'b0 && waited < 60) begin
          wait_cycles(1);
          waited++;
        end
        held = fe_ready === 1'b0;
        skip_invalid();
        empty_at_hold = in_flight() == 0 && expect_send >= send_count && rollbacks.size() == 0;
      end
    join
    wait_not_busy(400, status, what);
    if (status[4:0] === 5'(ST_DONE)) begin
      if (!held || !empty_at_hold) begin
        fail($sformatf("%s: the test ran although the core was not empty when fe_ready fell", what));
      end
    end else if (status[4:0] !== 5'(ST_REFUSED)) begin
      fail($sformatf("%s: BIST_STATUS %h, expected done or refused", what, status));
    end
    if (trace) begin
      $display("trace: %s, status %h, hold %b, empty at the hold %b, group taken %b", what, status, held,
               empty_at_hold, send_count > sends);
    end
    wait_stream(800, what);
    drain(1000, what);
  endtask

  // Traffic from the fusion vectors shows which CONTROL value the core domain uses
  task automatic traffic_on();
    fetch_wrap = 1'b1;
    fetch_end = group_count;
    fetch_on = 1'b1;
    commit_on = 1'b1;
  endtask

  // Let the core domain take CONTROL, then check a stretch of traffic against it
  task automatic settle_control(string what);
    fusion_state = 2;
    elim_state = 2;
    drain(1000, what);
    wait_rp_cycles(14);
    fusion_state = int'(control_value[0]);
    elim_state = int'(control_value[1]);
    feed_next(4, 200, what);
    drain(1000, what);
    rp_expect(RP_CONTROL, 32'hFFFF_FFFF, control_value, what);
  endtask

  // Core reset with register reads while it lasts
  task automatic core_reset_with_reads(int length, string what);
    fork
      core_reset(length);
      begin
        wait_rp_cycles(6);
        rp_expect(RP_BIST_STATUS, ST_CORE_RESET, ST_CORE_RESET, what);
        rp_expect(RP_SCRATCH, 32'hFFFF_FFFF, scratch_value, what);
      end
    join
  endtask

  // Register-port reset, then a request dropped at edge n + 1 and one taken at edge n + 2
  task automatic rp_reset_and_access(string what);
    rp_command_t early;
    logic [31:0] rdata;
    rp_reset(RP_RESET_CYCLES);
    early.we = 1'b1;
    early.addr = RP_SCRATCH;
    early.wdata = 32'hDEAD_BEEF;
    rp_queue.push_back(early);
    rp_read(RP_SCRATCH, rdata);
    if (rdata !== 32'h0) begin
      fail($sformatf("%s: SCRATCH reads %h in the first cycle after the reset", what, rdata));
    end
    rp_expect(RP_CONTROL, 32'hFFFF_FFFF, 32'h3, what);
    rp_expect(RP_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // Feed the next few groups of the file, from its start again at the end
  task automatic feed_next(int count, int timeout, string what);
    int first;
    first = next_file_group % group_count;
    if (first + count > group_count) begin
      first = 0;
    end
    fetch_wrap = 1'b0;
    feed(first, first + count, timeout, what);
  endtask

  // Resets alone, together, from a random start and in each cycle of a crossing
  task automatic run_reset();
    logic [31:0] status;
    longint mark;
    int done_rp_cycles;
    int offset;
    load_case("fusion");
    noise_on = 1'b1;
    noise_release = !$test$plusargs("no_release_noise");

    // Noise on every input through the first reset, from whatever state the design starts in
    power_up();
    fusion_guaranteed = 1'b1;
    credit_delay = 2;
    commit_latency = 8;
    traffic_on();
    wait_in_flight(30, 300, "reset warm-up");
    rp_write(RP_SCRATCH, 32'h1234_5678);

    note("reset: core alone in mid-traffic");
    core_reset(CORE_RESET_CYCLES);
    wait_resumed(200, "after core reset");
    wait_in_flight(30, 300, "after core reset");
    rp_expect(RP_SCRATCH, 32'hFFFF_FFFF, 32'h1234_5678, "SCRATCH across a core reset");
    core_reset_with_reads(120, "long core reset");
    wait_resumed(200, "after long core reset");

    note("reset: register port alone in mid-traffic");
    rp_write(RP_CONTROL, 32'h2);
    settle_control("fusion off");
    traffic_on();
    wait_in_flight(30, 300, "before register port reset");
    mark = uops_dispatched;
    rp_reset_and_access("register port reset");
    settle_control("CONTROL after register port reset");
    if (uops_dispatched == mark) begin
      fail("reset: core traffic stopped during a register port reset");
    end

    note("reset: both together");
    traffic_on();
    wait_in_flight(30, 300, "before both resets");
    fork
      core_reset(CORE_RESET_CYCLES);
      rp_reset(RP_RESET_CYCLES);
    join
    wait_resumed(200, "after both resets");
    settle_control("CONTROL after both resets");

    note("reset: core reset in each cycle of a CONTROL transfer");
    for (offset = 0; offset <= 36; offset++) begin
      rp_write(RP_CONTROL, control_value ^ 32'h1);
      fusion_state = 2;
      wait_cycles(offset);
      core_reset(CORE_RESET_CYCLES);
      settle_control($sformatf("CONTROL after core reset at offset %0d", offset));
    end

    note("reset: register port reset in each cycle of a CONTROL transfer");
    for (offset = 0; offset < 7; offset++) begin
      rp_write(RP_CONTROL, 32'h2);
      fusion_state = 2;
      wait_rp_cycles(offset);
      rp_reset(RP_RESET_CYCLES);
      settle_control($sformatf("CONTROL after register port reset at offset %0d", offset));
    end

    // A full test gives the time from the start to the result
    drain(2000, "reset before BIST");
    bist_run('0, 0, 1'b0, "pass before the crossing resets");
    done_rp_cycles = int'((done_edge_ns - bist_start_ns) / (2.0 * rp_half) + 0.5);

    note("reset: resets in each cycle of a BIST start");
    for (offset = 0; offset < 12; offset++) begin
      rp_write(RP_BIST_CTRL, 32'h1);
      wait_cycles(offset);
      core_reset(CORE_RESET_CYCLES);
      wait_rp_cycles(4);
      wait_not_busy(40, status, $sformatf("core reset at BIST start offset %0d", offset));
      if (status[4:0] !== 5'(ST_REFUSED)) begin
        fail($sformatf("reset: BIST_STATUS %h after a core reset at start offset %0d", status, offset));
      end
    end
    for (offset = 0; offset < 5; offset++) begin
      rp_write(RP_BIST_CTRL, 32'h1);
      wait_rp_cycles(offset);
      rp_reset(RP_RESET_CYCLES);
      rp_expect(RP_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("register port reset at BIST start offset %0d", offset));
      feed_next(4, 200, $sformatf("traffic after a test stopped at offset %0d", offset));
      drain(1000, "traffic after a stopped test");
    end

    note($sformatf("reset: resets while a BIST result crosses, %0d rp_clk cycles after the start", done_rp_cycles));
    for (offset = -2; offset <= -1; offset++) begin
      rp_write(RP_BIST_CTRL, 32'h1);
      wait_rp_cycles(done_rp_cycles + offset - 1);
      if (offset != -1) begin
        rp_reset(RP_RESET_CYCLES);
        rp_expect(RP_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "register port reset as the result crosses");
      end else begin
        core_reset(CORE_RESET_CYCLES);
        wait_rp_cycles(4);
        wait_not_busy(40, status, "core reset as the result crosses");
        if (status[4:0] !== 5'(ST_REFUSED) && status[4:0] !== 5'(ST_DONE)) begin
          fail($sformatf("reset: BIST_STATUS %h after a core reset as the result crosses", status));
        end
      end
      feed_next(4, 200, "traffic after a crossing reset");
      drain(1000, "traffic after a crossing reset");
    end
    bist_run(64'h1 << 19, 5, 1'b1, "checkpoint macro 19 stuck at 1, after the resets");
    rp_expect(RP_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
  endtask

  // Run selection
  initial begin
    string test_name;
    int seed;
    for (int i = 0; i < 256; i++) begin
      credit_due[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    trace = $test$plusargs("trace");
    clear_sends();
    reset_model(0);
    $display("run %s, seed %0d, rename width %0d", test_name, seed, W);
    case (test_name)
      "workload": run_workload();
      "fusion":   run_fusion();
      "crack":    run_crack();
      "moves":    run_moves();
      "redirect": run_redirect();
      "exhaust":  run_exhaust();
      "pred_loops": run_pred_loops();
      "bist":     run_bist();
      "reset":    run_reset();
      "random":   run_random();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("timeout_cycles=%d", limit)) begin
      limit = 60000;
    end
    wait (cycle >= limit);
    fail($sformatf("watchdog: run did not end within %0d cycles", limit));
    finish_run();
  end

endmodule
