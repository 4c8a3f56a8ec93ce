// Rename datapath unit bench

module rename_tb;
  import hy_pkg::*;

  localparam int COUNT_BITS = $clog2(W + 1);
  localparam int CLK_PS = 851;

  typedef arch_uop_t [W-1:0] group_t;

  typedef struct {
    int         seq;
    logic [1:0] cls;
    int         old_tag;
    int         new_tag;
    logic [4:0] arch;
    int         pos;
    int         ready_cycle;
  } inflight_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always begin
    #(CLK_PS / 2);
    clk = !clk;
  end

  // Ports of the unit
  logic                            cfg_move_elim_en = 1'b1;
  logic                            cp_valid = 1'b0;
  arch_uop_t [W-1:0]               cp_uops = '0;
  logic                            rd_ready;
  logic [LOG_PTR_BITS-1:0]         log_head = '0;
  logic [LOG_PTR_BITS:0]           log_free = (LOG_PTR_BITS + 1)'(LOG_DEPTH);
  logic                            rn_enter;
  logic [COUNT_BITS-1:0]           rn_count;
  logic                            ckpt_avail = 1'b1;
  logic [CKPT_IDX_BITS-1:0]        ckpt_next = '0;
  logic                            ckpt_take;
  logic [W-1:0]                    log_wr_valid;
  logic [W-1:0][LOG_PTR_BITS-1:0]  log_wr_pos;
  logic [W-1:0][MACRO_WIDTH-1:0]   log_wr_entry;
  logic                            ckpt_wr_valid;
  logic [CKPT_IDX_BITS-1:0]        ckpt_wr_idx;
  logic [MAP_BITS-1:0]             ckpt_wr_map;
  logic [LOG_PTR_BITS-1:0]         ckpt_wr_ptr;
  logic [MAP_BITS-1:0]             map_q;
  logic                            restore_valid = 1'b0;
  logic [MAP_BITS-1:0]             restore_map = '0;
  logic [W-1:0]                    walk_valid = '0;
  logic [W-1:0][1:0]               walk_cls = '0;
  logic [W-1:0][4:0]               walk_arch = '0;
  logic [W-1:0][TAG_BITS-1:0]      walk_new_tag = '0;
  logic [W-1:0][TAG_BITS-1:0]      walk_old_tag = '0;
  logic [W-1:0]                    walk_elim = '0;
  logic [W-1:0]                    walk_undo = '0;
  logic                            walk_ready;
  logic                            rn_squash = 1'b0;
  logic                            rn_hold = 1'b0;
  logic [3:0]                      cmt_count;
  logic                            rename_idle;
  logic [W-1:0]                    disp_valid;
  uop_t [W-1:0]                    disp_uop;
  logic [3:0]                      disp_credit = '0;
  cmt_slot_t [CMT_SLOTS-1:0]       cmt_free = '0;

  hy_rename_core dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cfg_move_elim_en(cfg_move_elim_en),
    .cp_valid(cp_valid),
    .cp_uops(cp_uops),
    .rd_ready(rd_ready),
    .log_head(log_head),
    .log_free(log_free),
    .rn_enter(rn_enter),
    .rn_count(rn_count),
    .ckpt_avail(ckpt_avail),
    .ckpt_next(ckpt_next),
    .ckpt_take(ckpt_take),
    .log_wr_valid(log_wr_valid),
    .log_wr_pos(log_wr_pos),
    .log_wr_entry(log_wr_entry),
    .ckpt_wr_valid(ckpt_wr_valid),
    .ckpt_wr_idx(ckpt_wr_idx),
    .ckpt_wr_map(ckpt_wr_map),
    .ckpt_wr_ptr(ckpt_wr_ptr),
    .map_q(map_q),
    .restore_valid(restore_valid),
    .restore_map(restore_map),
    .walk_valid(walk_valid),
    .walk_cls(walk_cls),
    .walk_arch(walk_arch),
    .walk_new_tag(walk_new_tag),
    .walk_old_tag(walk_old_tag),
    .walk_elim(walk_elim),
    .walk_undo(walk_undo),
    .walk_ready(walk_ready),
    .rn_squash(rn_squash),
    .rn_hold(rn_hold),
    .cmt_count(cmt_count),
    .rename_idle(rename_idle),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_credit(disp_credit),
    .cmt_free(cmt_free)
  );

  // Values for the next cycle, applied at the falling edge so that gated clocks never see them early
  logic cp_valid_next = 1'b0;
  arch_uop_t [W-1:0] cp_uops_next = '0;
  logic [LOG_PTR_BITS-1:0] log_head_next = '0;
  logic [LOG_PTR_BITS:0] log_free_next = (LOG_PTR_BITS + 1)'(LOG_DEPTH);
  logic ckpt_avail_next = 1'b1;
  logic [CKPT_IDX_BITS-1:0] ckpt_next_next = '0;
  logic restore_valid_next = 1'b0;
  logic [MAP_BITS-1:0] restore_map_next = '0;
  logic [W-1:0] walk_valid_next = '0;
  logic [W-1:0] walk_elim_next = '0;
  logic [W-1:0] walk_undo_next = '0;
  logic rn_squash_next = 1'b0;
  logic rn_hold_next = 1'b0;
  logic [3:0] disp_credit_next = '0;
  cmt_slot_t [CMT_SLOTS-1:0] cmt_free_next = '0;

  logic [W-1:0][1:0] walk_cls_next = '0;
  logic [W-1:0][4:0] walk_arch_next = '0;
  logic [W-1:0][TAG_BITS-1:0] walk_new_tag_next = '0;
  logic [W-1:0][TAG_BITS-1:0] walk_old_tag_next = '0;

  task automatic apply_inputs();
    cp_valid = cp_valid_next;
    cp_uops = cp_uops_next;
    rn_squash = rn_squash_next;
    rn_hold = rn_hold_next;
    restore_valid = restore_valid_next;
    restore_map = restore_map_next;
    walk_valid = walk_valid_next;
    walk_cls = walk_cls_next;
    walk_arch = walk_arch_next;
    walk_new_tag = walk_new_tag_next;
    walk_old_tag = walk_old_tag_next;
    walk_elim = walk_elim_next;
    walk_undo = walk_undo_next;
    cmt_free = cmt_free_next;
    disp_credit = disp_credit_next;
    log_head = log_head_next;
    log_free = log_free_next;
    ckpt_avail = ckpt_avail_next;
    ckpt_next = ckpt_next_next;
  endtask

  // Bench state
  int          errors = 0;
  longint      cycle = 0;
  int          seed = 1;
  string       test_name = "random";
  int          commit_latency = 4;
  int          move_percent = 15;
  int          group_percent = 90;
  bit          full_groups = 1'b0;

  int          model_map [4][32];
  int          model_count [4][512];
  group_t      sent_q [$];
  int          entry_pos_q [$];
  inflight_t   commit_q [$];
  logic [MACRO_WIDTH-1:0] log_mem [LOG_DEPTH];
  int          next_seq = 0;
  int          head = 0;
  int          occupancy = 0;
  int          dispatched = 0;
  int          eliminated = 0;
  int          checkpoints_written = 0;
  int          redirects = 0;
  int          walked = 0;

  // Checkpoints as recovery would keep them
  bit          ckpt_used [CKPT_COUNT];
  bit          ckpt_written [CKPT_COUNT];
  int          ckpt_order [CKPT_COUNT];
  int          ckpt_seq [CKPT_COUNT];
  int          ckpt_ptr [CKPT_COUNT];
  logic [MAP_BITS-1:0] ckpt_map [CKPT_COUNT];
  int          ckpt_alloc = 0;

  // Recovery sequence
  bit          recovering = 1'b0;
  bit          drop_dispatch = 1'b0;
  int          recover_step = 0;
  int          walk_pos = 0;
  int          walk_stop = 0;
  bit          walk_undo_mode = 1'b0;
  bit          restore_pending = 1'b0;
  logic [MAP_BITS-1:0] restore_value;
  int          last_rn_enter = -10;
  bit          check_map = 1'b0;
  int          stall_cycles = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int below(int limit);
    return int'($urandom % limit);
  endfunction

  function automatic int arch_limit(logic [1:0] cls);
    return cls == CLS_PRED ? PRED_ARCH : 32;
  endfunction

  function automatic int phys_limit(logic [1:0] cls);
    return cls == CLS_PRED ? PRED_PHYS : (cls == CLS_INT ? INT_PHYS : VEC_PHYS);
  endfunction

  // Tag of a register after reset, interleaved over the banks of its class
  function automatic int reset_tag(logic [1:0] cls, int arch);
    int banks = cls == CLS_PRED ? PRED_BANKS : (cls == CLS_INT ? INT_BANKS : VEC_BANKS);
    return (arch % banks) * (phys_limit(cls) / banks) + arch / banks;
  endfunction

  function automatic int map_lsb(logic [1:0] cls, int arch);
    if (cls == CLS_INT) begin
      return TAG_BITS * arch;
    end
    if (cls == CLS_VEC) begin
      return TAG_BITS * (INT_ARCH + arch);
    end
    return TAG_BITS * (INT_ARCH + VEC_ARCH) + PRED_TAG_BITS * arch;
  endfunction

  function automatic int map_get(logic [MAP_BITS-1:0] map, logic [1:0] cls, int arch);
    int value = 0;
    int width = cls == CLS_PRED ? PRED_TAG_BITS : TAG_BITS;
    for (int b = 0; b < width; b++) begin
      value = value | (int'(map[map_lsb(cls, arch) + b]) << b);
    end
    return value;
  endfunction

  function automatic logic [MAP_BITS-1:0] model_as_map();
    logic [MAP_BITS-1:0] map = '0;
    for (int c = 1; c < 4; c++) begin
      for (int a = 0; a < arch_limit(2'(c)); a++) begin
        int width = c == 3 ? PRED_TAG_BITS : TAG_BITS;
        for (int b = 0; b < width; b++) begin
          map[map_lsb(2'(c), a) + b] = 1'((model_map[c][a] >> b) & 1);
        end
      end
    end
    return map;
  endfunction

  // Build one micro-op
  function automatic arch_uop_t make_uop(logic [1:0] dst_cls, int dst_arch, bit first, bit last);
    arch_uop_t u = '0;
    u.valid = 1'b1;
    u.first = first;
    u.last = last;
    u.uop.func = 11'(below(2048));
    if (u.uop.func[10:6] == F_MOVE) begin
      u.uop.func[10:6] = F_OTHER;
    end
    u.uop.dst_cls = dst_cls;
    u.uop.dst_tag = dst_cls == CLS_NONE ? 9'd0 : 9'(dst_arch);
    u.uop.imm = 14'(below(16384));
    u.uop.slot = 3'(below(8));
    u.uop.fetch_tag = 14'(below(16384));
    u.uop.fused = 1'(below(2));
    for (int s = 0; s < 3; s++) begin
      logic [10:0] field;
      int          kind = below(10);
      if (kind < 7) begin
        logic [1:0] cls = kind < 4 ? CLS_INT : (kind < 6 ? CLS_VEC : CLS_PRED);
        int         arch = below(8) < 6 ? below(8) : below(arch_limit(cls));
        field = {cls, 4'b0, 5'(arch)};
        u.src_reg[s] = 1'b1;
      end else if (kind < 8) begin
        field = '0;
        u.src_reg[s] = 1'b1;
      end else begin
        field = 11'(below(2048));
        u.src_reg[s] = 1'b0;
      end
      if (s == 0) u.uop.src0 = field;
      if (s == 1) u.uop.src1 = field;
      if (s == 2) u.uop.src2 = field;
    end
    return u;
  endfunction

  function automatic logic [1:0] random_class();
    int kind = below(10);
    if (kind < 5) return CLS_INT;
    if (kind < 7) return CLS_VEC;
    if (kind < 8) return CLS_PRED;
    return CLS_NONE;
  endfunction

  function automatic int random_arch(logic [1:0] cls);
    return below(8) < 6 ? below(8) : below(arch_limit(cls));
  endfunction

  // Build a random group of whole instructions
  function automatic group_t make_group();
    group_t g;
    int     lanes = (below(4) == 0 && !full_groups) ? 1 + below(W) : W;
    int     lane = 0;
    for (int i = 0; i < W; i++) begin
      g[i] = '0;
    end
    while (lane < lanes) begin
      int parts = below(10) < 8 ? 1 : (below(3) == 0 ? 3 : 2);
      if (parts > lanes - lane) begin
        parts = lanes - lane;
      end
      for (int p = 0; p < parts; p++) begin
        logic [1:0] cls = random_class();
        g[lane] = make_uop(cls, random_arch(cls), p == 0, p == parts - 1);
        lane++;
      end
      if (parts == 1 && below(100) < move_percent) begin
        logic [1:0] cls = below(4) == 0 ? CLS_VEC : CLS_INT;
        g[lane-1].move = 1'b1;
        g[lane-1].uop.dst_cls = cls;
        g[lane-1].uop.dst_tag = 9'(random_arch(cls));
        g[lane-1].src_reg[0] = 1'b1;
        g[lane-1].uop.src0 = {cls, 4'b0, 5'(random_arch(cls))};
      end else if (parts == 1 && below(10) == 0) begin
        g[lane-1].cond_branch = 1'b1;
        if (below(2) == 0) begin
          g[lane-1].uop.dst_cls = CLS_PRED;
          g[lane-1].uop.dst_tag = 9'(ARCH_NZCV);
        end else begin
          g[lane-1].uop.dst_cls = CLS_NONE;
          g[lane-1].uop.dst_tag = '0;
        end
      end
    end
    return g;
  endfunction

  function automatic arch_uop_t make_move(logic [1:0] cls, int dst, int src);
    arch_uop_t u = make_uop(cls, dst, 1'b1, 1'b1);
    u.move = 1'b1;
    u.src_reg = 3'b001;
    u.uop.src0 = {cls, 4'b0, 5'(src)};
    return u;
  endfunction

  // Check one dispatched group against the model and update it
  task automatic check_group(group_t g, uop_t [W-1:0] got, logic [W-1:0] valid, int lane0_pos);
    int inst_map [4][32];
    int branch_lane = -1;
    for (int i = 0; i < W; i++) begin
      arch_uop_t a = g[i];
      uop_t      u = got[i];
      logic [1:0] cls = a.uop.dst_cls;
      int        arch = int'(a.uop.dst_tag[4:0]);
      bit        elim;
      if (valid[i] !== a.valid) begin
        fail($sformatf("lane %0d valid %0b, expected %0b", i, valid[i], a.valid));
      end
      if (!a.valid) begin
        continue;
      end
      if (a.first || i == 0) begin
        inst_map = model_map;
      end
      for (int s = 0; s < 3; s++) begin
        logic [10:0] field = s == 0 ? a.uop.src0 : (s == 1 ? a.uop.src1 : a.uop.src2);
        logic [10:0] out = s == 0 ? u.src0 : (s == 1 ? u.src1 : u.src2);
        logic [10:0] expect_field;
        if (!a.src_reg[s]) begin
          expect_field = field;
        end else if (field[10:9] == CLS_NONE) begin
          expect_field = '0;
        end else begin
          expect_field = {field[10:9], 9'(inst_map[field[10:9]][field[4:0]])};
        end
        if (out !== expect_field) begin
          fail($sformatf("seq %0d lane %0d src%0d %h, expected %h", next_seq, i, s, out, expect_field));
        end
      end
      elim = a.move && u.func == {F_MOVE, 5'b0, cls == CLS_VEC};
      if (u.func !== a.uop.func && !elim) begin
        fail($sformatf("lane %0d func changed", i));
      end
      if (elim) begin
        if (!cfg_move_elim_en) begin
          fail("move eliminated while elimination is off");
        end
        eliminated++;
      end
      if (u.imm !== a.uop.imm || u.fetch_tag !== a.uop.fetch_tag || u.slot !== a.uop.slot || u.fused !== a.uop.fused) begin
        fail($sformatf("lane %0d pass-through fields changed", i));
      end
      if (u.log_pos !== LOG_PTR_BITS'((lane0_pos + i) % LOG_DEPTH)) begin
        fail($sformatf("lane %0d log position %0d, expected %0d", i, u.log_pos, (lane0_pos + i) % LOG_DEPTH));
      end
      if (u.ckpt_valid && !a.cond_branch) begin
        fail($sformatf("lane %0d has a checkpoint but no branch", i));
      end
      if (u.ckpt_valid) begin
        if (branch_lane >= 0) begin
          fail("two checkpoints in one group");
        end
        branch_lane = i;
      end
      if (u.dst_cls !== cls) begin
        fail($sformatf("lane %0d destination class changed", i));
      end
      if (cls != CLS_NONE) begin
        int tag = int'(u.dst_tag);
        if (int'(u.old_tag) != model_map[cls][arch]) begin
          fail($sformatf("seq %0d lane %0d old tag %0d, expected %0d", next_seq, i, u.old_tag, model_map[cls][arch]));
        end
        if (elim) begin
          int src_tag = inst_map[cls][a.uop.src0[4:0]];
          if (tag != src_tag) begin
            fail($sformatf("lane %0d eliminated move tag %0d, source maps %0d", i, tag, src_tag));
          end
          model_count[cls][tag]++;
          if (model_count[cls][tag] > 3) begin
            fail($sformatf("count of tag %0d reached %0d", tag, model_count[cls][tag]));
          end
        end else begin
          if (tag >= phys_limit(cls)) begin
            fail($sformatf("lane %0d tag %0d out of range", i, tag));
          end else if (model_count[cls][tag] != 0) begin
            fail($sformatf("seq %0d lane %0d class %0d tag %0d handed out while held %0d times", next_seq, i, cls, tag, model_count[cls][tag]));
          end
          model_count[cls][tag] = 1;
        end
        model_map[cls][arch] = tag;
      end
      if (branch_lane == i) begin
        ckpt_seq[u.ckpt_idx] = next_seq;
        if (!ckpt_wr_valid || ckpt_wr_idx != u.ckpt_idx) begin
          fail($sformatf("lane %0d checkpoint %0d not written", i, u.ckpt_idx));
        end else begin
          logic [MAP_BITS-1:0] snapshot = model_as_map();
          if (ckpt_wr_map !== snapshot) begin
            fail($sformatf("checkpoint %0d snapshot differs from the map after its branch", u.ckpt_idx));
          end
          if (int'(ckpt_wr_ptr) != (lane0_pos + i + 1) % LOG_DEPTH) begin
            fail($sformatf("checkpoint pointer %0d, expected %0d", ckpt_wr_ptr, (lane0_pos + i + 1) % LOG_DEPTH));
          end
          ckpt_written[u.ckpt_idx] = 1'b1;
          ckpt_map[u.ckpt_idx] = ckpt_wr_map;
          ckpt_ptr[u.ckpt_idx] = int'(ckpt_wr_ptr);
          checkpoints_written++;
        end
      end
      commit_q.push_back('{seq: next_seq, cls: cls, old_tag: int'(u.old_tag), new_tag: int'(u.dst_tag),
                           arch: 5'(arch), pos: (lane0_pos + i) % LOG_DEPTH,
                           ready_cycle: int'(cycle) + commit_latency + below(3)});
      next_seq++;
      dispatched++;
    end
    if (branch_lane < 0 && ckpt_wr_valid) begin
      fail("checkpoint written for a group without one");
    end
  endtask

  // Release a committed old tag in the model
  task automatic model_release(logic [1:0] cls, int tag);
    if (cls == CLS_NONE) begin
      return;
    end
    if (model_count[cls][tag] <= 0) begin
      fail($sformatf("class %0d tag %0d released while free", cls, tag));
    end else begin
      model_count[cls][tag]--;
    end
  endtask

  // Pick the oldest free checkpoint
  task automatic update_ckpt_port();
    ckpt_avail_next = 1'b0;
    ckpt_next_next = '0;
    for (int k = CKPT_COUNT - 1; k >= 0; k--) begin
      if (!ckpt_used[k]) begin
        ckpt_avail_next = 1'b1;
        ckpt_next_next = CKPT_IDX_BITS'(k);
      end
    end
  endtask

  // Start a redirect to a live, written checkpoint, or to a dispatched micro-op
  task automatic start_redirect(bit by_log);
    int chosen = -1;
    int survivor_seq;
    int new_head;
    if (by_log) begin
      if (commit_q.size() < 2) begin
        return;
      end
      survivor_seq = commit_q[below(commit_q.size() - 1)].seq;
      new_head = -1;
      foreach (commit_q[k]) begin
        if (commit_q[k].seq == survivor_seq) begin
          new_head = (commit_q[k].pos + 1) % LOG_DEPTH;
        end
      end
    end else begin
      for (int k = 0; k < CKPT_COUNT; k++) begin
        if (ckpt_used[k] && ckpt_written[k] && commit_q.size() > 0 && ckpt_seq[k] >= commit_q[0].seq) begin
          if (chosen < 0 || below(2) == 0) begin
            chosen = k;
          end
        end
      end
      if (chosen < 0) begin
        return;
      end
      survivor_seq = ckpt_seq[chosen];
      new_head = ckpt_ptr[chosen];
      restore_value = ckpt_map[chosen];
    end
    redirects++;
    recovering = 1'b1;
    recover_step = 1;
    rn_squash_next = 1'b1;
    rn_hold_next = 1'b1;
    cp_valid_next = 1'b0;
    drop_dispatch = 1'b1;
    walk_undo_mode = by_log;
    restore_pending = !by_log;
    walk_stop = new_head;

    // Drop the squashed micro-ops from the model, youngest first
    while (commit_q.size() > 0 && commit_q[$].seq > survivor_seq) begin
      inflight_t e = commit_q.pop_back();
      if (e.cls != CLS_NONE) begin
        model_release(e.cls, e.new_tag);
        if (by_log) begin
          model_map[e.cls][e.arch] = e.old_tag;
        end
      end
    end
    if (!by_log) begin
      for (int c = 1; c < 4; c++) begin
        for (int a = 0; a < arch_limit(2'(c)); a++) begin
          model_map[c][a] = map_get(restore_value, 2'(c), a);
        end
      end
    end

    // Release the younger checkpoints
    for (int k = 0; k < CKPT_COUNT; k++) begin
      if (ckpt_used[k] && k != chosen && (!ckpt_written[k] || ckpt_seq[k] > survivor_seq)) begin
        ckpt_used[k] = 1'b0;
        ckpt_written[k] = 1'b0;
      end
    end
    $display("cycle %0d: redirect %0d by %s to position %0d from head %0d", cycle, redirects,
             by_log ? "log position" : "checkpoint", new_head, head);
  endtask

  // Drive one cycle of the bench
  task automatic step(bit send_groups);
    int credits_back = 0;
    int commit_slots = 0;
    int position;
    cmt_slot_t [CMT_SLOTS-1:0] commits = '0;

    // Follow the groups into rename
    if (rn_enter) begin
      entry_pos_q.push_back(head);
      head = (head + int'(rn_count)) % LOG_DEPTH;
      occupancy += int'(rn_count);
      last_rn_enter = int'(cycle);
    end
    if (ckpt_take) begin
      if (ckpt_used[ckpt_next]) begin
        fail($sformatf("checkpoint %0d taken twice", ckpt_next));
      end
      ckpt_used[ckpt_next] = 1'b1;
      ckpt_written[ckpt_next] = 1'b0;
      ckpt_order[ckpt_next] = ckpt_alloc++;
    end

    // Record the log writes
    for (int i = 0; i < W; i++) begin
      if (log_wr_valid[i]) begin
        log_mem[log_wr_pos[i]] = log_wr_entry[i];
      end
    end

    // Check what dispatch receives
    if (drop_dispatch) begin
      credits_back = $countones(disp_valid);
      entry_pos_q.delete();
      sent_q.delete();
    end else if (|disp_valid) begin
      credits_back = $countones(disp_valid);
      if (sent_q.size() == 0 || entry_pos_q.size() == 0) begin
        fail("dispatch without a group sent");
      end else begin
        group_t g = sent_q.pop_front();
        position = entry_pos_q.pop_front();
        check_group(g, disp_uop, disp_valid, position);
      end
    end else if (ckpt_wr_valid) begin
      fail("checkpoint written without dispatch");
    end
    drop_dispatch = 1'b0;

    // Compare the map tables once a recovery has ended
    if (check_map) begin
      check_map = 1'b0;
      if (map_q !== model_as_map()) begin
        fail("map tables differ from the model after recovery");
      end
    end

    // Take the group that RD accepts
    if (cp_valid && !rd_ready) begin
      stall_cycles++;
    end
    if (cp_valid && rd_ready) begin
      group_t g;
      for (int i = 0; i < W; i++) begin
        g[i] = cp_uops[i];
      end
      sent_q.push_back(g);
    end

    // Commit the oldest micro-ops
    while (commit_slots < CMT_SLOTS && commit_q.size() > 0 && commit_q[0].ready_cycle <= int'(cycle)) begin
      inflight_t e = commit_q.pop_front();
      commits[commit_slots].valid = 1'b1;
      commits[commit_slots].cls = e.cls;
      commits[commit_slots].old_tag = e.cls == CLS_NONE ? 9'd0 : 9'(e.old_tag);
      model_release(e.cls, e.old_tag);
      for (int k = 0; k < CKPT_COUNT; k++) begin
        if (ckpt_used[k] && ckpt_written[k] && ckpt_seq[k] == e.seq) begin
          ckpt_used[k] = 1'b0;
          ckpt_written[k] = 1'b0;
        end
      end
      commit_slots++;
      occupancy--;
    end
    cmt_free_next = commits;
    disp_credit_next = 4'(credits_back);

    // Run the recovery steps
    rn_squash_next = 1'b0;
    restore_valid_next = 1'b0;
    walk_valid_next = '0;
    if (recovering) begin
      case (recover_step)
        1: begin
          recover_step = 2;
        end
        2: begin
          walk_pos = head;
          recover_step = 3;
        end
        default: begin
          int lanes = 0;
          if (walk_valid != '0 && walk_ready) begin
            walked += $countones(walk_valid);
            walk_pos = (walk_pos - $countones(walk_valid) + LOG_DEPTH) % LOG_DEPTH;
          end
          if (restore_pending && recover_step == 4) begin
            restore_valid_next = 1'b1;
            restore_map_next = restore_value;
            restore_pending = 1'b0;
          end
          recover_step++;
          if (walk_pos != walk_stop) begin
            int count = (walk_pos - walk_stop + LOG_DEPTH) % LOG_DEPTH;
            int top;
            logic [W-1:0] lane_valid = '0;
            logic [W-1:0][1:0] lane_cls = '0;
            logic [W-1:0][4:0] lane_arch = '0;
            logic [W-1:0][TAG_BITS-1:0] lane_new = '0;
            logic [W-1:0][TAG_BITS-1:0] lane_old = '0;
            logic [W-1:0] lane_elim = '0;
            lanes = count < W ? count : 1 + below(W);
            if (lanes > count) begin
              lanes = count;
            end
            top = walk_pos - lanes;
            for (int i = 0; i < lanes; i++) begin
              logic [MACRO_WIDTH-1:0] entry = log_mem[(top + i + LOG_DEPTH) % LOG_DEPTH];
              lane_valid[i] = 1'b1;
              lane_arch[i] = entry[4:0];
              lane_cls[i] = entry[6:5];
              lane_old[i] = entry[15:7];
              lane_new[i] = entry[24:16];
              lane_elim[i] = entry[25];
            end
            walk_valid_next = lane_valid;
            walk_cls_next = lane_cls;
            walk_arch_next = lane_arch;
            walk_new_tag_next = lane_new;
            walk_old_tag_next = lane_old;
            walk_elim_next = lane_elim;
            walk_undo_next = walk_undo_mode ? lane_valid : '0;
          end else if (!restore_pending && recover_step > 5) begin
            occupancy -= (head - walk_stop + LOG_DEPTH) % LOG_DEPTH;
            head = walk_stop;
            recovering = 1'b0;
            check_map = 1'b1;
            rn_hold_next = 1'b0;
          end
        end
      endcase
    end

    // Offer the next group
    if (!recovering && send_groups) begin
      if (!cp_valid || rd_ready) begin
        if (below(100) < group_percent) begin
          cp_valid_next = 1'b1;
          cp_uops_next = make_group();
        end else begin
          cp_valid_next = 1'b0;
        end
      end
    end else if (!send_groups && cp_valid && rd_ready) begin
      cp_valid_next = 1'b0;
    end

    // Give recovery's pointers to the unit
    log_head_next = LOG_PTR_BITS'(head);
    log_free_next = (LOG_PTR_BITS + 1)'(LOG_DEPTH - occupancy);
    update_ckpt_port();
  endtask

  // Look at the banks from outside
  logic [INT_PHYS-1:0]                          peek_free_int;
  logic [VEC_PHYS-1:0]                          peek_free_vec;
  logic [PRED_PHYS-1:0]                         peek_free_pred;
  logic [INT_BANKS-1:0]                         peek_pick_int_valid;
  logic [INT_BANKS-1:0][TAG_BITS-1:0]           peek_pick_int_tag;
  logic [VEC_BANKS-1:0]                         peek_pick_vec_valid;
  logic [VEC_BANKS-1:0][TAG_BITS-1:0]           peek_pick_vec_tag;
  logic [PRED_BANKS-1:0][1:0]                   peek_pick_pred_valid;
  logic [PRED_BANKS-1:0][1:0][PRED_TAG_BITS-1:0] peek_pick_pred_tag;

  for (genvar b = 0; b < INT_BANKS; b++) begin : g_peek_int
    assign peek_free_int[b*INT_BANK_TAGS +: INT_BANK_TAGS] = dut.g_int_bank[b].u_bank.free_q;
    assign peek_pick_int_valid[b] = dut.g_int_bank[b].u_bank.pick_valid[0];
    assign peek_pick_int_tag[b] = dut.g_int_bank[b].u_bank.pick_tag[0];
  end

  for (genvar b = 0; b < VEC_BANKS; b++) begin : g_peek_vec
    assign peek_free_vec[b*VEC_BANK_TAGS +: VEC_BANK_TAGS] = dut.g_vec_bank[b].u_bank.free_q;
    assign peek_pick_vec_valid[b] = dut.g_vec_bank[b].u_bank.pick_valid[0];
    assign peek_pick_vec_tag[b] = dut.g_vec_bank[b].u_bank.pick_tag[0];
  end

  for (genvar b = 0; b < PRED_BANKS; b++) begin : g_peek_pred
    assign peek_free_pred[b*PRED_BANK_TAGS +: PRED_BANK_TAGS] = dut.g_pred_bank[b].u_bank.free_q;
    assign peek_pick_pred_valid[b] = dut.g_pred_bank[b].u_bank.pick_valid;
    assign peek_pick_pred_tag[b] = dut.g_pred_bank[b].u_bank.pick_tag;
  end

  // Compare the free tags and counts with the model once everything has drained
  task automatic check_drained();
    logic [INT_PHYS-1:0] dut_free_int;
    logic [VEC_PHYS-1:0] dut_free_vec;
    logic [PRED_PHYS-1:0] dut_free_pred;
    int mismatches = 0;
    dut_free_int = '0;
    dut_free_vec = '0;
    dut_free_pred = '0;
    dut_free_int = peek_free_int;
    dut_free_vec = peek_free_vec;
    dut_free_pred = peek_free_pred;
    for (int b = 0; b < INT_BANKS; b++) begin
      if (peek_pick_int_valid[b]) dut_free_int[peek_pick_int_tag[b]] = 1'b1;
      if (peek_pick_vec_valid[b]) dut_free_vec[peek_pick_vec_tag[b]] = 1'b1;
    end
    for (int b = 0; b < PRED_BANKS; b++) begin
      for (int p = 0; p < 2; p++) begin
        if (peek_pick_pred_valid[b][p]) begin
          if (dut_free_pred[peek_pick_pred_tag[b][p]]) begin
            fail("predicate tag both pre-selected and free");
          end
          dut_free_pred[peek_pick_pred_tag[b][p]] = 1'b1;
        end
      end
    end
    for (int t = 0; t < INT_PHYS; t++) begin
      if (dut_free_int[t] != (model_count[CLS_INT][t] == 0)) mismatches++;
      if (model_count[CLS_INT][t] != 0 && int'({dut.u_count_int.count_high_q[t], dut.u_count_int.count_low_q[t]}) != model_count[CLS_INT][t]) mismatches++;
    end
    for (int t = 0; t < VEC_PHYS; t++) begin
      if (dut_free_vec[t] != (model_count[CLS_VEC][t] == 0)) mismatches++;
      if (model_count[CLS_VEC][t] != 0 && int'({dut.u_count_vec.count_high_q[t], dut.u_count_vec.count_low_q[t]}) != model_count[CLS_VEC][t]) mismatches++;
    end
    for (int t = 0; t < PRED_PHYS; t++) begin
      if (dut_free_pred[t] != (model_count[CLS_PRED][t] == 0)) mismatches++;
    end
    if (map_q !== model_as_map()) begin
      fail("map tables differ from the model");
    end
    if (int'(dut.credits) != CREDITS_AFTER_RESET) begin
      fail($sformatf("%0d credits after draining, expected %0d", dut.credits, CREDITS_AFTER_RESET));
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d free-list or count mismatches after draining", mismatches));
    end
    $display("cycle %0d: drained, free tags int %0d vec %0d pred %0d", cycle,
             $countones(dut_free_int), $countones(dut_free_vec), $countones(dut_free_pred));
  endtask

  // Run cycles with traffic, then without
  task automatic run(int cycles, int redirect_every);
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      cycle++;
      step(1'b1);
      if (redirect_every > 0 && !recovering && below(redirect_every) == 0) begin
        start_redirect(below(2) == 0);
      end
      @(negedge clk);
      apply_inputs();
      if (c % 1000 == 999) begin
        $display("cycle %0d: %0d micro-ops dispatched, %0d eliminated, %0d checkpoints, %0d redirects",
                 cycle, dispatched, eliminated, checkpoints_written, redirects);
      end
    end
  endtask

  task automatic drain();
    int quiet = 0;
    while (quiet < 8 && cycle < 1000000) begin
      @(posedge clk);
      cycle++;
      step(1'b0);
      @(negedge clk);
      apply_inputs();
      if (!recovering && !cp_valid && rename_idle && commit_q.size() == 0 && sent_q.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    commit_latency = 4;
    check_drained();
  endtask

  // Send one directed group and return which lanes were eliminated
  task automatic tick();
    @(posedge clk);
    cycle++;
    step(1'b0);
  endtask

  task automatic settle();
    @(negedge clk);
    apply_inputs();
  endtask

  // Send directed groups of moves and count the eliminations
  task automatic directed_moves();
    group_t g;
    int start_elim;
    $display("cycle %0d: directed moves", cycle);
    g = '0;
    g[0] = make_move(CLS_INT, 1, 0);
    g[1] = make_move(CLS_INT, 2, 0);
    g[2] = make_move(CLS_INT, 3, 0);
    start_elim = eliminated;
    tick();
    cp_valid_next = 1'b1;
    cp_uops_next = g;
    settle();
    while (sent_q.size() != 0 || !rename_idle || cp_valid) begin
      tick();
      settle();
    end
    if (eliminated - start_elim != 1) begin
      fail($sformatf("three moves of x0 in one group eliminated %0d, expected 1", eliminated - start_elim));
    end
    drain();

    // Move one tag in three back-to-back groups
    start_elim = eliminated;
    for (int k = 0; k < 3; k++) begin
      g = '0;
      g[0] = make_move(CLS_INT, 5 + k, 4);
      tick();
      cp_valid_next = 1'b1;
      cp_uops_next = g;
      settle();
    end
    while (sent_q.size() != 0 || !rename_idle || cp_valid) begin
      tick();
      settle();
    end
    if (eliminated - start_elim != 2) begin
      fail($sformatf("moves of x4 in three consecutive groups eliminated %0d, expected 2", eliminated - start_elim));
    end
    drain();
  endtask

  initial begin
    int cycles = 6000;
    int redirect_every = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $display("rename unit bench: test %s, seed %0d, W %0d", test_name, seed, W);

    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 512; t++) begin
        model_count[c][t] = 0;
      end
      for (int a = 0; a < 32; a++) begin
        model_map[c][a] = a;
        if (c != 0 && a < arch_limit(2'(c))) begin
          model_map[c][a] = reset_tag(2'(c), a);
          model_count[c][model_map[c][a]] = 1;
        end
      end
    end
    for (int k = 0; k < CKPT_COUNT; k++) begin
      ckpt_used[k] = 1'b0;
      ckpt_written[k] = 1'b0;
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);

    if (test_name == "moves") begin
      directed_moves();
      move_percent = 60;
      run(cycles, 0);
    end else if (test_name == "noelim") begin
      cfg_move_elim_en = 1'b0;
      move_percent = 50;
      run(cycles, 0);
    end else if (test_name == "redirect") begin
      commit_latency = 12;
      redirect_every = 150;
      run(cycles, redirect_every);
    end else if (test_name == "slowcommit") begin
      commit_latency = 40;
      run(cycles, 0);
    end else begin
      longint start_cycle;
      int start_count;
      int start_stalls;
      commit_latency = 2;
      group_percent = 100;
      full_groups = 1'b1;
      run(200, 0);
      start_cycle = cycle;
      start_count = dispatched;
      start_stalls = stall_cycles;
      run(cycles, 0);
      $display("throughput: %0.3f micro-ops per cycle over %0d cycles, %0d cycles with a group held in RD",
               real'(dispatched - start_count) / real'(cycle - start_cycle), cycle - start_cycle, stall_cycles - start_stalls);
      if (stall_cycles != start_stalls) begin
        fail("rename stalled with credits returned at once and commit at two cycles");
      end
    end
    drain();

    $display("%0d micro-ops dispatched, %0d eliminated, %0d checkpoints written, %0d redirects, %0d entries walked",
             dispatched, eliminated, checkpoints_written, redirects, walked);
    if (errors == 0 && dispatched > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(longint'(CLK_PS) * 200000);
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
