// Recovery unit testbench
module restore_tb;

  import hy_pkg::*;
  import hy_recovery_pkg::*;

  localparam int CLS_COUNT = 4;
  localparam int MAX_TAGS = 384;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // Ports of the recovery block
  logic                                    rdr_valid;
  rdr_target_t                             rdr_target;
  logic                                    fe_squash;
  logic                                    rn_squash;
  logic                                    rn_hold;
  logic                                    rn_enter;
  logic [ENTER_BITS-1:0]                   rn_count;
  logic [LOG_PTR_BITS-1:0]                 log_head;
  logic [LOG_PTR_BITS:0]                   log_free;
  logic                                    ckpt_avail;
  logic [CKPT_IDX_BITS-1:0]                ckpt_next;
  logic                                    ckpt_take;
  logic [W-1:0]                            log_wr_valid;
  logic [W-1:0][LOG_PTR_BITS-1:0]          log_wr_pos;
  logic [W-1:0][MACRO_WIDTH-1:0]           log_wr_entry;
  logic                                    ckpt_wr_valid;
  logic [CKPT_IDX_BITS-1:0]                ckpt_wr_idx;
  logic [MAP_BITS-1:0]                     ckpt_wr_map;
  logic [LOG_PTR_BITS-1:0]                 ckpt_wr_ptr;
  logic                                    restore_valid;
  logic [MAP_BITS-1:0]                     restore_map;
  logic [W-1:0]                            walk_valid;
  logic [W-1:0][1:0]                       walk_cls;
  logic [W-1:0][4:0]                       walk_arch;
  logic [W-1:0][TAG_BITS-1:0]              walk_new_tag;
  logic [W-1:0][TAG_BITS-1:0]              walk_old_tag;
  logic [W-1:0]                            walk_elim;
  logic [W-1:0]                            walk_undo;
  logic                                    walk_ready;
  logic [3:0]                              cmt_count;
  logic                                    recovery_idle;
  logic [CKPT_MACROS-1:0]                  ckpt_ce;
  logic [CKPT_MACROS-1:0]                  ckpt_we;
  logic [CKPT_MACROS-1:0][5:0]             ckpt_addr;
  logic [CKPT_MACROS-1:0][MACRO_WIDTH-1:0] ckpt_wdata;
  logic [CKPT_MACROS-1:0][MACRO_WIDTH-1:0] ckpt_rdata;
  logic [W-1:0]                            log_ce;
  logic                                    log_we;
  logic [W-1:0][5:0]                       log_addr;
  logic [W-1:0][MACRO_WIDTH-1:0]           log_wdata;
  logic [W-1:0][MACRO_WIDTH-1:0]           log_rdata;

  hy_recovery_core dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .*
  );

  // Macros
  for (genvar i = 0; i < CKPT_MACROS; i++) begin : g_ckpt_ram
    fakeram7_64x28 u_ram (
      .rd_out(ckpt_rdata[i]),
      .addr_in(ckpt_addr[i]),
      .we_in(ckpt_we[i]),
      .wd_in(ckpt_wdata[i]),
      .clk(clk),
      .ce_in(ckpt_ce[i])
    );
  end

  for (genvar i = 0; i < W; i++) begin : g_log_ram
    fakeram7_64x28 u_ram (
      .rd_out(log_rdata[i]),
      .addr_in(log_addr[i]),
      .we_in(log_we),
      .wd_in(log_wdata[i]),
      .clk(clk),
      .ce_in(log_ce[i])
    );
  end

  // Run settings
  string test_name = "random";
  int    seed = 1;
  int    run_cycles = 6000;
  int    redirect_percent = 3;
  int    second_percent = 30;
  int    commit_percent = 60;
  int    ready_percent = 75;
  int    group_percent = 85;
  bit    trace = 1'b0;

  // Reference state
  logic [MAP_BITS-1:0] map_model;
  logic [MAP_BITS-1:0] committed_map;
  bit                  tag_free [CLS_COUNT][MAX_TAGS];
  int                  tag_total [CLS_COUNT];
  int                  arch_total [CLS_COUNT];

  // Log entries by position
  int                  entry_cls [LOG_DEPTH];
  int                  entry_arch [LOG_DEPTH];
  int                  entry_new [LOG_DEPTH];
  int                  entry_old [LOG_DEPTH];
  int                  entry_shown [LOG_DEPTH];
  logic [MAP_BITS-1:0] entry_map [LOG_DEPTH];

  longint head_seq;
  longint tail_seq;

  // Live checkpoints by index
  bit     ckpt_live [CKPT_COUNT];
  longint ckpt_ptr [CKPT_COUNT];
  int     ckpt_shown [CKPT_COUNT];
  int     ckpt_live_count;

  // Entries still to be walked, youngest first
  longint walk_seq [$];
  bit     walk_undo_expected [$];
  int     walk_id [$];
  int     clear_due [$];
  int     clear_below [$];
  int     redirect_id;

  // Rename pipeline of the stand-in datapath
  typedef struct {
    bit                  valid;
    bit                  squashed;
    longint              base;
    int                  count;
    bit                  take;
    int                  ckpt_index;
    longint              ckpt_seq;
    logic [MAP_BITS-1:0] snapshot;
  } group_t;

  group_t rn_stage;
  group_t out_stage;

  int  rd_count;
  int  rd_cls [W];
  int  rd_arch [W];
  bit  rd_branch [W];
  bit  rd_valid;

  // Recovery tracking
  bit                  recovering;
  logic [MAP_BITS-1:0] expected_map;
  longint              expected_head;
  bit                  measuring;
  int                  measure_start;
  logic [MAP_BITS-1:0] measure_map;
  int                  restore_worst;
  int                  restore_count;
  int                  last_redirect;

  // Directed test
  bit directed = 1'b0;
  bit check_ring;
  int plan_count [$];
  int plan_branch [$];
  int plan_cls [$];
  int commit_quota;
  int redirect_index = -1;

  int cycle;
  int errors;
  int redirects;
  int second_redirects;
  int log_redirects;
  int walked_entries;
  int full_redirects;
  int groups;
  int ring_full_cycles;
  int ring_full_restores;
  int commits;

  // Map fields
  function automatic int map_get(logic [MAP_BITS-1:0] map, int cls, int arch);
    case (cls)
      1: return int'(map[9 * arch +: 9]);
      2: return int'(map[288 + 9 * arch +: 9]);
      3: return int'(map[576 + 7 * arch +: 7]);
      default: return 0;
    endcase
  endfunction

  function automatic logic [MAP_BITS-1:0] map_put(logic [MAP_BITS-1:0] map, int cls, int arch, int tag);
    logic [MAP_BITS-1:0] result;
    result = map;
    case (cls)
      1: result[9 * arch +: 9] = 9'(tag);
      2: result[288 + 9 * arch +: 9] = 9'(tag);
      3: result[576 + 7 * arch +: 7] = 7'(tag);
      default: ;
    endcase
    return result;
  endfunction

  function automatic int position(longint seq);
    return int'(seq % longint'(LOG_DEPTH));
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Take a free tag of a class
  function automatic int take_tag(int cls);
    int start;
    start = $urandom_range(tag_total[cls] - 1);
    for (int i = 0; i < tag_total[cls]; i++) begin
      int tag;
      tag = (start + i) % tag_total[cls];
      if (tag_free[cls][tag]) begin
        tag_free[cls][tag] = 1'b0;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void free_tag(int cls, int tag, string why);
    if (cls == 0) begin
      return;
    end
    if (tag_free[cls][tag]) begin
      fail($sformatf("%s frees tag %0d of class %0d twice", why, tag, cls));
    end
    tag_free[cls][tag] = 1'b1;
  endfunction

  function automatic int free_count(int cls);
    int count;
    count = 0;
    for (int tag = 0; tag < tag_total[cls]; tag++) begin
      count += int'(tag_free[cls][tag]);
    end
    return count;
  endfunction

  // Form a group in RD
  function automatic void make_group();
    bit branch_seen;
    rd_count = $urandom_range(W, 1);
    branch_seen = 1'b0;
    for (int lane = 0; lane < W; lane++) begin
      int pick;
      pick = $urandom_range(99);
      rd_cls[lane] = pick < 15 ? 0 : pick < 55 ? 1 : pick < 80 ? 2 : 3;
      rd_arch[lane] = $urandom_range(rd_cls[lane] == 3 ? 16 : 31);
      if (rd_cls[lane] == 0) begin
        rd_arch[lane] = 0;
      end
      rd_branch[lane] = $urandom_range(99) < 20;
    end
    rd_valid = 1'b1;
  endfunction

  // Form the next planned group in RD
  // A branch writes no register, and every other lane writes one of the group's class.
  function automatic void make_planned_group();
    int branch;
    int cls;
    rd_count = plan_count.pop_front();
    branch = plan_branch.pop_front();
    cls = plan_cls.pop_front();
    for (int lane = 0; lane < W; lane++) begin
      rd_branch[lane] = lane == branch;
      rd_cls[lane] = lane == branch ? 0 : cls;
      rd_arch[lane] = lane == branch ? 0 : $urandom_range(31);
    end
    rd_valid = 1'b1;
  endfunction

  function automatic void plan_group(int count, int branch, int cls);
    plan_count.push_back(count);
    plan_branch.push_back(branch);
    plan_cls.push_back(cls);
  endfunction

  // Check that the group's tags are there
  function automatic bit tags_ready();
    int needed [CLS_COUNT];
    for (int cls = 0; cls < CLS_COUNT; cls++) begin
      needed[cls] = 0;
    end
    for (int lane = 0; lane < rd_count; lane++) begin
      needed[rd_cls[lane]]++;
    end
    for (int cls = 1; cls < CLS_COUNT; cls++) begin
      if (free_count(cls) < needed[cls]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Rename the group in RD into the log
  function automatic void rename_group(bit take);
    bit branch_done;
    rn_stage.valid = 1'b1;
    rn_stage.squashed = 1'b0;
    rn_stage.base = head_seq;
    rn_stage.count = rd_count;
    rn_stage.take = 1'b0;
    branch_done = 1'b0;
    for (int lane = 0; lane < rd_count; lane++) begin
      int p;
      p = position(head_seq + lane);
      entry_cls[p] = rd_cls[lane];
      entry_arch[p] = rd_arch[lane];
      entry_old[p] = map_get(map_model, rd_cls[lane], rd_arch[lane]);
      entry_new[p] = rd_cls[lane] == 0 ? 0 : take_tag(rd_cls[lane]);
      entry_shown[p] = 1 << 30;
      map_model = map_put(map_model, rd_cls[lane], rd_arch[lane], entry_new[p]);
      entry_map[p] = map_model;
      if (rd_branch[lane] && !branch_done) begin
        branch_done = 1'b1;
        if (take) begin
          int index;
          index = int'(ckpt_next);
          if (ckpt_live[index]) begin
            fail($sformatf("checkpoint %0d handed out while live", index));
          end
          rn_stage.take = 1'b1;
          rn_stage.ckpt_index = index;
          rn_stage.ckpt_seq = head_seq + lane + 1;
          rn_stage.snapshot = map_model;
          ckpt_live[index] = 1'b1;
          ckpt_ptr[index] = head_seq + lane + 1;
          ckpt_shown[index] = 1 << 30;
          ckpt_live_count++;
        end
      end
    end
    head_seq += rd_count;
    rd_valid = 1'b0;
    groups++;
  endfunction

  // Present the log and checkpoint writes of the group in OUT
  task automatic drive_out();
    log_wr_valid = '0;
    log_wr_pos = '0;
    log_wr_entry = '0;
    ckpt_wr_valid = 1'b0;
    ckpt_wr_idx = '0;
    ckpt_wr_map = '0;
    ckpt_wr_ptr = '0;
    if (out_stage.valid) begin
      for (int lane = 0; lane < out_stage.count; lane++) begin
        int p;
        log_entry_t entry;
        p = position(out_stage.base + lane);
        entry.spare = 2'b00;
        entry.elim = 1'b0;
        entry.new_tag = 9'(entry_new[p]);
        entry.old_tag = 9'(entry_old[p]);
        entry.cls = 2'(entry_cls[p]);
        entry.arch = 5'(entry_arch[p]);
        log_wr_valid[lane] = 1'b1;
        log_wr_pos[lane] = LOG_PTR_BITS'(p);
        log_wr_entry[lane] = entry;
        if (!out_stage.squashed && !rn_squash) begin
          entry_shown[p] = cycle;
        end
      end
      if (out_stage.take && !out_stage.squashed && !rn_squash) begin
        ckpt_wr_valid = 1'b1;
        ckpt_wr_idx = CKPT_IDX_BITS'(out_stage.ckpt_index);
        ckpt_wr_map = out_stage.snapshot;
        ckpt_wr_ptr = LOG_PTR_BITS'(position(out_stage.ckpt_seq));
        ckpt_shown[out_stage.ckpt_index] = cycle;
      end
    end
  endtask

  // Accept walked entries
  task automatic take_walk();
    logic [MAP_BITS-1:0] undone;
    walk_ready = $urandom_range(99) < ready_percent;

    // Entries held in the walk register lose their undo in the apply cycle of a checkpoint redirect
    while (clear_due.size() > 0 && cycle >= clear_due[0]) begin
      foreach (walk_undo_expected[i]) begin
        if (walk_id[i] < clear_below[0]) begin
          walk_undo_expected[i] = 1'b0;
        end
      end
      void'(clear_due.pop_front());
      void'(clear_below.pop_front());
    end
    if (!(|walk_valid) || !walk_ready) begin
      return;
    end
    if (restore_valid && |walk_undo) begin
      fail("walk undo in the restore cycle");
    end
    undone = map_model;
    for (int lane = W - 1; lane >= 0; lane--) begin
      longint seq;
      int p;
      if (!walk_valid[lane]) begin
        continue;
      end
      while (walk_seq.size() > 0 && entry_cls[position(walk_seq[0])] == 0) begin
        void'(walk_seq.pop_front());
        void'(walk_undo_expected.pop_front());
        void'(walk_id.pop_front());
      end
      if (walk_seq.size() == 0) begin
        fail("walk hands over an entry that was not squashed");
        return;
      end
      seq = walk_seq.pop_front();
      void'(walk_id.pop_front());
      p = position(seq);
      if (walk_undo_expected.pop_front() != walk_undo[lane]) begin
        fail($sformatf("walk undo flag %0d at position %0d", walk_undo[lane], p));
      end
      if (int'(walk_cls[lane]) != entry_cls[p] || int'(walk_arch[lane]) != entry_arch[p]
          || int'(walk_new_tag[lane]) != entry_new[p] || int'(walk_old_tag[lane]) != entry_old[p]
          || walk_elim[lane]) begin
        fail($sformatf("walk lane %0d gives cls %0d arch %0d new %0d old %0d, position %0d holds cls %0d arch %0d new %0d old %0d",
                       lane, walk_cls[lane], walk_arch[lane], walk_new_tag[lane], walk_old_tag[lane], p,
                       entry_cls[p], entry_arch[p], entry_new[p], entry_old[p]));
      end
      free_tag(entry_cls[p], entry_new[p], "walk");
      if (trace) begin
        $display("trace %0d: walk lane %0d position %0d undo %0d", cycle, lane, p, walk_undo[lane]);
      end
      walked_entries++;
    end
    for (int lane = W - 1; lane >= 0; lane--) begin
      if (walk_valid[lane] && walk_undo[lane]) begin
        undone = map_put(undone, int'(walk_cls[lane]), int'(walk_arch[lane]), int'(walk_old_tag[lane]));
      end
    end
    map_model = undone;
  endtask

  // Commit from the tail
  task automatic commit_entries(bit draining);
    int ready;
    int count;
    ready = 0;
    while (ready < 8 && tail_seq + ready < head_seq && entry_shown[position(tail_seq + ready)] < cycle) begin
      ready++;
    end
    count = 0;
    if (directed && !draining) begin
      count = ready < commit_quota ? ready : commit_quota;
      commit_quota -= count;
    end else if (ready > 0 && (draining || $urandom_range(99) < commit_percent)) begin
      count = draining ? ready : $urandom_range(ready, 1);
    end
    cmt_count = 4'(count);
    for (int i = 0; i < count; i++) begin
      int p;
      p = position(tail_seq);
      free_tag(entry_cls[p], entry_old[p], "commit");
      committed_map = entry_map[p];
      tail_seq++;
      commits++;
    end
    for (int index = 0; index < CKPT_COUNT; index++) begin
      if (ckpt_live[index] && ckpt_ptr[index] <= tail_seq) begin
        ckpt_live[index] = 1'b0;
        ckpt_live_count--;
      end
    end
  endtask

  // Present a redirect
  task automatic redirect_now(bit forced_full);
    longint new_head;
    bit     restore;
    longint shown_seq;
    int     choices [$];
    rdr_valid = 1'b0;
    rdr_target = '0;

    shown_seq = tail_seq;
    while (shown_seq < head_seq && entry_shown[position(shown_seq)] < cycle) begin
      shown_seq++;
    end
    if (shown_seq == tail_seq || (forced_full && shown_seq != head_seq)) begin
      return;
    end
    for (int index = 0; index < CKPT_COUNT; index++) begin
      if (ckpt_live[index] && ckpt_shown[index] < cycle && ckpt_ptr[index] - 1 >= tail_seq) begin
        choices.push_back(index);
      end
    end

    restore = choices.size() > 0 && $urandom_range(99) < 60 && !forced_full;
    if (restore) begin
      int index;
      index = choices[$urandom_range(choices.size() - 1)];
      if (ckpt_live_count == CKPT_COUNT && $urandom_range(1) == 1) begin
        foreach (choices[i]) begin
          if (ckpt_ptr[choices[i]] > ckpt_ptr[index]) begin
            index = choices[i];
          end
        end
      end
      new_head = ckpt_ptr[index];
      rdr_target.kind = RDR_CHECKPOINT;
      rdr_target.ckpt_idx = CKPT_IDX_BITS'(index);
      rdr_target.log_pos = 9'($urandom_range(511));
      if (ckpt_live_count == CKPT_COUNT) begin
        ring_full_restores++;
      end
    end else begin
      longint point;
      bit survive;
      if (forced_full) begin
        survive = $urandom_range(1);
        point = survive ? head_seq - 1 : tail_seq;
        full_redirects++;
      end else begin
        point = tail_seq + longint'($urandom_range(int'(shown_seq - tail_seq) - 1));
        survive = $urandom_range(1);
      end
      new_head = point + longint'(survive);
      rdr_target.kind = ~RDR_CHECKPOINT;
      rdr_target.log_pos = LOG_PTR_BITS'(position(point));
      rdr_target.ckpt_idx = {5'($urandom_range(31)), survive};
      log_redirects++;
    end
    present_redirect(new_head, restore);
  endtask

  // Present the redirect in rdr_target and update the model
  task automatic present_redirect(longint new_head, bit restore);
    rdr_valid = 1'b1;
    redirects++;
    if (trace) begin
      $display("trace %0d: redirect kind %0d index %0d log_pos %0d, head %0d to %0d, tail %0d",
               cycle, rdr_target.kind, rdr_target.ckpt_idx, rdr_target.log_pos, head_seq, new_head, tail_seq);
    end
    if (recovering) begin
      second_redirects++;
    end

    // Expected result, and the entries that the walk must return
    redirect_id++;
    for (longint seq = head_seq - 1; seq >= new_head; seq--) begin
      walk_seq.push_back(seq);
      walk_undo_expected.push_back(!restore);
      walk_id.push_back(redirect_id);
    end
    if (restore) begin
      clear_due.push_back(cycle + 3);
      clear_below.push_back(redirect_id);
    end
    expected_map = new_head == tail_seq ? committed_map : entry_map[position(new_head - 1)];
    expected_head = new_head;
    head_seq = new_head;
    for (int index = 0; index < CKPT_COUNT; index++) begin
      if (ckpt_live[index] && ckpt_ptr[index] > new_head) begin
        ckpt_live[index] = 1'b0;
        ckpt_live_count--;
      end
    end
    if (rn_stage.valid) begin
      rn_stage.squashed = 1'b1;
    end
    if (out_stage.valid) begin
      out_stage.squashed = 1'b1;
    end
    rd_valid = 1'b0;

    // Measure a checkpoint restore that no later redirect disturbs
    measuring = restore && map_model != expected_map;
    measure_start = cycle;
    measure_map = expected_map;
    recovering = 1'b1;
    last_redirect = cycle;
  endtask

  // One cycle of the stand-in datapath and the core
  task automatic step(bit draining);
    bit enter;
    bit full;

    if (!rst && !ckpt_avail) begin
      ring_full_cycles++;
    end

    // Restore timing
    if (measuring && map_model == measure_map) begin
      int taken;
      taken = cycle - measure_start;
      restore_worst = taken > restore_worst ? taken : restore_worst;
      restore_count++;
      measuring = 1'b0;
    end
    if (measuring && cycle - measure_start > 8) begin
      fail("checkpoint restore did not reach the map tables");
      measuring = 1'b0;
    end

    // Recovery end
    if (recovering && !rn_hold && !rn_squash && cycle > last_redirect + 2) begin
      recovering = 1'b0;
      while (walk_seq.size() > 0 && entry_cls[position(walk_seq[0])] == 0) begin
        void'(walk_seq.pop_front());
        void'(walk_undo_expected.pop_front());
        void'(walk_id.pop_front());
      end
      if (walk_seq.size() != 0) begin
        fail($sformatf("recovery ended with %0d entries not walked", walk_seq.size()));
        walk_seq.delete();
        walk_undo_expected.delete();
        walk_id.delete();
      end
      if (map_model != expected_map) begin
        fail("map tables after recovery differ from the state at the redirect point");
      end
      if (int'(log_head) != position(expected_head)) begin
        fail($sformatf("log head %0d after recovery, expected %0d", log_head, position(expected_head)));
      end
    end

    // Datapath restore and walk
    if (restore_valid) begin
      map_model = restore_map;
    end
    take_walk();

    // OUT and RN
    drive_out();
    out_stage = rn_stage;
    rn_stage.valid = 1'b0;

    // RD into RN
    if (directed) begin
      if (!rd_valid && plan_count.size() > 0) begin
        make_planned_group();
      end
    end else if (!rd_valid && !draining && $urandom_range(99) < group_percent) begin
      make_group();
    end
    enter = rd_valid && !rn_hold && !rn_squash && !restore_valid
            && rd_count <= int'(log_free) && tags_ready();
    rn_enter = enter;
    rn_count = ENTER_BITS'(rd_count);
    ckpt_take = 1'b0;
    if (enter) begin
      bit branch;
      if (int'(log_head) != position(head_seq)) begin
        fail($sformatf("log head %0d, expected %0d", log_head, position(head_seq)));
      end
      branch = 1'b0;
      for (int lane = 0; lane < rd_count; lane++) begin
        branch |= rd_branch[lane];
      end
      ckpt_take = branch && ckpt_avail;
      rename_group(ckpt_take);
      if (directed && head_seq - tail_seq > longint'(LOG_DEPTH)) begin
        fail($sformatf("rename let %0d entries into a log of %0d with no commit", head_seq - tail_seq, LOG_DEPTH));
      end
    end

    // Commit and redirect
    commit_entries(draining);
    full = int'(head_seq - tail_seq) == LOG_DEPTH;
    rdr_valid = 1'b0;
    if (!draining && cycle > 20) begin
      if (full && test_name == "full") begin
        redirect_now(1'b1);
      end else if (test_name == "full" && ckpt_live_count == CKPT_COUNT && $urandom_range(99) < 5) begin
        redirect_now(1'b0);
      end else if ($urandom_range(99) < (recovering ? second_percent : redirect_percent)) begin
        redirect_now(1'b0);
      end
    end

  endtask

  // One cycle of a directed test
  // With no commit the ring is full exactly when the model holds 64 checkpoints.
  task automatic directed_cycle();
    @(negedge clk);
    if (check_ring && ckpt_avail != (ckpt_live_count < CKPT_COUNT)) begin
      fail($sformatf("ckpt_avail %0d with %0d of %0d checkpoints live", ckpt_avail, ckpt_live_count, CKPT_COUNT));
      check_ring = 1'b0;
    end
    step(1'b0);
    if (redirect_index >= 0) begin
      rdr_target = '0;
      rdr_target.kind = RDR_CHECKPOINT;
      rdr_target.ckpt_idx = CKPT_IDX_BITS'(redirect_index);
      rdr_target.log_pos = LOG_PTR_BITS'(position(ckpt_ptr[redirect_index] - 1));
      present_redirect(ckpt_ptr[redirect_index], 1'b1);
      redirect_index = -1;
    end
    cycle++;
  endtask

  // Branch in the last lane of a full group, a checkpoint redirect to it, then a full log
  task automatic run_last_lane();
    int     index;
    int     waited;
    longint kept;

    cycle = 0;
    check_ring = 1'b1;
    commit_quota = 0;

    // Rename the branch group and six younger ones, two of them with a checkpoint
    plan_group(W, W - 1, 1);
    for (int group = 1; group < 7; group++) begin
      plan_group(W, group == 2 ? 2 : group == 4 ? W - 1 : -1, 2 - group % 2);
    end
    while ((plan_count.size() > 0 || rd_valid || rn_stage.valid || out_stage.valid) && cycle < run_cycles) begin
      directed_cycle();
    end
    repeat (2) begin
      directed_cycle();
    end

    index = -1;
    for (int entry = 0; entry < CKPT_COUNT; entry++) begin
      if (ckpt_live[entry] && ckpt_ptr[entry] == longint'(W)) begin
        index = entry;
      end
    end
    if (index < 0) begin
      fail("the branch in the last lane took no checkpoint");
      return;
    end
    $display("restore_tb: last_lane: checkpoint %0d taken by lane %0d at log position %0d, pointer %0d, %0d entries and %0d checkpoints live",
             index, W - 1, W - 1, W, head_seq - tail_seq, ckpt_live_count);

    // Redirect to the checkpoint and wait for the walk
    redirect_index = index;
    directed_cycle();
    while (recovering && cycle < run_cycles) begin
      directed_cycle();
    end
    if (recovering) begin
      fail($sformatf("recovery from the redirect to checkpoint %0d did not end", index));
      return;
    end
    kept = head_seq - tail_seq;
    $display("restore_tb: last_lane: recovered at cycle %0d, log head %0d, log free %0d, %0d entries kept",
             cycle, log_head, log_free, kept);
    if (int'(log_free) != LOG_DEPTH - int'(kept)) begin
      fail($sformatf("log free %0d after the redirect to checkpoint %0d, expected %0d for the %0d entries up to its branch",
                     log_free, index, LOG_DEPTH - int'(kept), kept));
    end

    // Fill the log with no commit, each group taking a checkpoint in its last lane
    waited = 0;
    while (waited < 16 && cycle < run_cycles) begin
      if (!rd_valid && plan_count.size() == 0) begin
        plan_group(W, W - 1, 2 - groups % 2);
      end
      directed_cycle();
      waited = rd_valid ? waited + 1 : 0;
    end
    rd_valid = 1'b0;
    $display("restore_tb: last_lane: rename held at cycle %0d with %0d entries in flight, log free %0d, %0d checkpoints live",
             cycle, head_seq - tail_seq, log_free, ckpt_live_count);
    if (head_seq - tail_seq != longint'(LOG_DEPTH) || log_free != '0) begin
      fail($sformatf("rename held with %0d entries in flight and log free %0d, expected %0d and 0",
                     head_seq - tail_seq, log_free, LOG_DEPTH));
    end

    // Commit up to the branch, then the branch, and see its checkpoint go only then
    if (ckpt_live_count != CKPT_COUNT) begin
      fail($sformatf("%0d checkpoints live at a full log, so the release of checkpoint %0d is not seen",
                     ckpt_live_count, index));
      return;
    end
    check_ring = 1'b0;
    commit_quota = W - 1;
    repeat (8) begin
      directed_cycle();
    end
    if (ckpt_avail) begin
      fail($sformatf("checkpoint %0d released with the tail at %0d, before its branch at position %0d commits",
                     index, tail_seq, W - 1));
    end
    // Wait past the interface's bound of 60 cycles from the report to the release
    commit_quota = 1;
    waited = 0;
    while (!ckpt_avail && waited < 64) begin
      directed_cycle();
      waited++;
    end
    if (ckpt_avail) begin
      $display("restore_tb: last_lane: checkpoint %0d released %0d cycles after its branch commits", index, waited);
    end else begin
      fail($sformatf("checkpoint %0d still live %0d cycles after the tail reached %0d, its pointer %0d",
                     index, waited, tail_seq, W));
    end
    if (cycle >= run_cycles) begin
      fail($sformatf("last_lane ran out of its %0d cycles", run_cycles));
    end
  endtask

  // Clock
  always #5 clk = ~clk;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if (test_name == "full") begin
      commit_percent = 4;
      redirect_percent = 0;
      second_percent = 20;
      run_cycles = 5000;
    end else if (test_name == "restore") begin
      redirect_percent = 2;
      second_percent = 0;
      run_cycles = 3000;
    end else if (test_name == "last_lane") begin
      directed = 1'b1;
      redirect_percent = 0;
      second_percent = 0;
      run_cycles = 2000;
    end
    $display("restore_tb: test %s, seed %0d, W = %0d, %0d cycles", test_name, seed, W, run_cycles);

    // Reset state
    tag_total[0] = 1;
    tag_total[1] = INT_PHYS;
    tag_total[2] = VEC_PHYS;
    tag_total[3] = PRED_PHYS;
    arch_total[0] = 0;
    arch_total[1] = INT_ARCH;
    arch_total[2] = VEC_ARCH;
    arch_total[3] = PRED_ARCH;
    map_model = '0;
    for (int cls = 1; cls < CLS_COUNT; cls++) begin
      for (int tag = 0; tag < MAX_TAGS; tag++) begin
        tag_free[cls][tag] = tag >= arch_total[cls] && tag < tag_total[cls];
      end
      for (int arch = 0; arch < arch_total[cls]; arch++) begin
        map_model = map_put(map_model, cls, arch, arch);
      end
    end
    committed_map = map_model;
    head_seq = 0;
    tail_seq = 0;
    ckpt_live_count = 0;
    for (int index = 0; index < CKPT_COUNT; index++) begin
      ckpt_live[index] = 1'b0;
    end
    rn_stage.valid = 1'b0;
    out_stage.valid = 1'b0;
    rd_valid = 1'b0;
    recovering = 1'b0;
    measuring = 1'b0;
    restore_worst = 0;
    ring_full_cycles = 0;
    ring_full_restores = 0;
    redirect_id = 0;
    restore_count = 0;
    errors = 0;
    rdr_valid = 1'b0;
    rdr_target = '0;
    rn_enter = 1'b0;
    rn_count = '0;
    ckpt_take = 1'b0;
    walk_ready = 1'b0;
    cmt_count = '0;
    log_wr_valid = '0;
    log_wr_pos = '0;
    log_wr_entry = '0;
    ckpt_wr_valid = 1'b0;
    ckpt_wr_idx = '0;
    ckpt_wr_map = '0;
    ckpt_wr_ptr = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (!recovery_idle || int'(log_free) != LOG_DEPTH || !ckpt_avail) begin
      fail("recovery block not idle after reset");
    end

    // Traffic
    if (directed) begin
      run_last_lane();
    end else begin
      for (cycle = 0; cycle < run_cycles; cycle++) begin
        @(negedge clk);
        step(1'b0);
        if (cycle % 1000 == 999) begin
          $display("restore_tb: cycle %0d, %0d groups, %0d commits, %0d redirects (%0d second, %0d log), %0d walked",
                   cycle + 1, groups, commits, redirects, second_redirects, log_redirects, walked_entries);
        end
      end
    end

    // Drain and check that the block comes back to idle
    $display("restore_tb: draining");
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      step(1'b1);
      cycle++;
    end
    @(negedge clk);
    if (!recovery_idle || int'(log_free) != LOG_DEPTH || ckpt_live_count != 0) begin
      fail($sformatf("not idle after draining: idle %0d, free %0d, model checkpoints %0d, block checkpoints %0d, hold %0d",
                     recovery_idle, log_free, ckpt_live_count, dut.u_checkpoint.live_q, rn_hold));
    end
    for (int cls = 1; cls < CLS_COUNT; cls++) begin
      if (free_count(cls) != tag_total[cls] - arch_total[cls]) begin
        fail($sformatf("class %0d has %0d free tags after draining, expected %0d",
                       cls, free_count(cls), tag_total[cls] - arch_total[cls]));
      end
    end
    if (map_model != committed_map) begin
      fail("map tables after draining differ from the committed state");
    end

    $display("restore_tb: %0d groups, %0d commits, %0d redirects (%0d second, %0d log, %0d on a full log), %0d entries walked, %0d restores measured",
             groups, commits, redirects, second_redirects, log_redirects, full_redirects, walked_entries, restore_count);
    $display("restore_tb: all 64 checkpoints live in %0d cycles, %0d checkpoint redirects then",
             ring_full_cycles, ring_full_restores);
    if (restore_count == 0 && test_name != "full") begin
      fail("no checkpoint restore was measured");
    end
    $display("FIGURE restore_cycles %0d", restore_worst);
    if (restore_worst > 4) begin
      fail($sformatf("restore took %0d cycles, limit 4", restore_worst));
    end
    if (errors == 0) begin
      $display("restore_tb: PASS");
    end else begin
      $display("restore_tb: FAIL, %0d errors", errors);
      $fatal(1, "restore_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20_000_000);
    $fatal(1, "restore_tb: watchdog");
  end

endmodule
