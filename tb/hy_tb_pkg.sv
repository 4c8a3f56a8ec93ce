// Hylia-DRN bench scoreboard
package hy_tb_pkg;

  import hy_pkg::*;

  // Error count and the current core cycle
  bit trace = 1'b0;
  int errors = 0;
  int error_limit = 20;
  longint now = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endfunction

  // Repeatable random numbers, independent of the simulator's own generator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:9];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  // Sizes of the bench's own tables
  localparam int PROG_MAX = 1 << 16;
  localparam int UOP_MAX = 1 << 17;
  localparam int FUSED_MAX = 1 << 14;
  localparam int SEND_MAX = 1 << 18;
  localparam int ROB_SIZE = 4096;
  localparam int TAG_SPACE = 512;
  localparam int FETCH_TAGS = 1 << FE_TAG_BITS;

  // Test vectors, with a fill pattern above the data to find the end of each file
  logic [47:0]  prog_mem  [PROG_MAX];
  logic [139:0] uop_mem   [UOP_MAX];
  logic [139:0] fused_mem [FUSED_MAX];
  int prog_lines = 0;
  int uop_lines = 0;
  int fused_lines = 0;
  int group_count = 0;
  int inst_first [PROG_MAX];
  int inst_count [PROG_MAX];
  int fused_entry [PROG_MAX];
  bit group_full_single [PROG_MAX / 8];
  string case_name = "";

  function automatic fe_slot_t prog_slot(int line);
    return fe_slot_t'(prog_mem[line][FE_SLOT_BITS-1:0]);
  endfunction

  function automatic arch_uop_t expected_uop(int index);
    return arch_uop_t'(uop_mem[index][119:0]);
  endfunction

  function automatic arch_uop_t expected_fused(int index);
    return arch_uop_t'(fused_mem[index][119:0]);
  endfunction

  // Load NAME.prog, NAME.uops and NAME.fused and index them by instruction
  function automatic void load_case(string name);
    string base;
    int line;
    int previous;
    arch_uop_t entry;
    if (!$value$plusargs("cases=%s", base)) begin
      base = "tests/cases/";
    end
    base = {base, name};
    case_name = name;
    for (int i = 0; i < PROG_MAX; i++) begin
      prog_mem[i] = {4'hF, 44'h0};
      inst_first[i] = -1;
      inst_count[i] = 0;
      fused_entry[i] = -1;
    end
    for (int i = 0; i < UOP_MAX; i++) begin
      uop_mem[i] = {4'hF, 136'h0};
    end
    for (int i = 0; i < FUSED_MAX; i++) begin
      fused_mem[i] = {4'hF, 136'h0};
    end
    $readmemh({base, ".prog"}, prog_mem);
    $readmemh({base, ".uops"}, uop_mem);
    $readmemh({base, ".fused"}, fused_mem);

    // Count the lines of each file
    prog_lines = 0;
    while (prog_lines < PROG_MAX && prog_mem[prog_lines][47:44] == 4'h0) begin
      prog_lines++;
    end
    uop_lines = 0;
    while (uop_lines < UOP_MAX && uop_mem[uop_lines][139:136] == 4'h0) begin
      uop_lines++;
    end
    fused_lines = 0;
    while (fused_lines < FUSED_MAX && fused_mem[fused_lines][139:136] == 4'h0) begin
      fused_lines++;
    end
    group_count = prog_lines / 8;
    if (prog_lines == 0 || uop_lines == 0) begin
      fail($sformatf("test vectors %s.prog or %s.uops missing or empty", base, base));
      return;
    end
    if (prog_lines % 8 != 0) begin
      fail($sformatf("%s.prog holds %0d lines, not whole fetch groups", base, prog_lines));
    end

    // Index the micro-ops of each instruction
    previous = -1;
    for (int i = 0; i < uop_lines; i++) begin
      line = int'(uop_mem[i][135:120]);
      entry = expected_uop(i);
      if (line >= prog_lines || line < previous) begin
        fail($sformatf("%s.uops line %0d names instruction %0d out of order", base, i, line));
        return;
      end
      if (line != previous) begin
        inst_first[line] = i;
        if (!entry.first) begin
          fail($sformatf("%s.uops line %0d starts instruction %0d without first", base, i, line));
        end
      end
      inst_count[line]++;
      if (entry.uop.fetch_tag != 14'((line / 8) % FETCH_TAGS) || entry.uop.slot != 3'(line % 8)) begin
        fail($sformatf("%s.uops line %0d has a fetch tag or slot that is not its line's", base, i));
      end
      previous = line;
    end
    for (int i = 0; i < prog_lines; i++) begin
      if (prog_slot(i).valid != (inst_count[i] > 0)) begin
        fail($sformatf("%s: slot %0d valid bit and micro-op count disagree", base, i));
      end
      if (inst_count[i] > 0 && !expected_uop(inst_first[i] + inst_count[i] - 1).last) begin
        fail($sformatf("%s: instruction %0d has no last micro-op", base, i));
      end
    end
    for (int i = 0; i < fused_lines; i++) begin
      line = int'(fused_mem[i][135:120]);
      if (line + 1 >= prog_lines || line % 8 == 7) begin
        fail($sformatf("%s.fused line %0d names instruction %0d, which has no neighbour", base, i, line));
      end else begin
        fused_entry[line] = i;
      end
    end

    // Mark fetch groups of exactly eight single-micro-op instructions
    for (int g = 0; g < group_count; g++) begin
      group_full_single[g] = 1'b1;
      for (int s = 0; s < 8; s++) begin
        if (inst_count[8 * g + s] != 1) begin
          group_full_single[g] = 1'b0;
        end
      end
    end
    $display("case %s: %0d fetch groups, %0d micro-ops, %0d fusible pairs", name, group_count, uop_lines,
             fused_lines);
  endfunction

  // Groups accepted at the north port, in order
  int send_group [SEND_MAX];
  logic [7:0] send_mask [SEND_MAX];
  longint send_cycle [SEND_MAX];
  int send_count = 0;
  int send_of_tag [FETCH_TAGS];

  // Register classes
  function automatic int class_tags(int cls);
    case (cls)
      1: return INT_PHYS;
      2: return VEC_PHYS;
      3: return PRED_PHYS;
      default: return 0;
    endcase
  endfunction

  function automatic int class_archs(int cls);
    case (cls)
      1: return INT_ARCH;
      2: return VEC_ARCH;
      3: return PRED_ARCH;
      default: return 0;
    endcase
  endfunction

  function automatic int class_banks(int cls);
    case (cls)
      1: return INT_BANKS;
      2: return VEC_BANKS;
      3: return PRED_BANKS;
      default: return 1;
    endcase
  endfunction

  function automatic int bank_of(int cls, int tag);
    return tag / (class_tags(cls) / class_banks(cls));
  endfunction

  // Tag of a register after a core reset, interleaved over the banks of its class
  function automatic int reset_tag(int cls, int arch);
    return (arch % class_banks(cls)) * (class_tags(cls) / class_banks(cls)) + arch / class_banks(cls);
  endfunction

  // Shadow map and tag references
  int map_now [4][32];
  int map_inst [4][32];
  int refs [4][TAG_SPACE];
  longint touched [4][TAG_SPACE];
  int bank_next [4];
  bit bank_known [4];

  // Predicate bank choice, replayed from the tracked tags
  // A group leaves RD two cycles before it reaches the port, and a tag that commit returns is in
  // its bank's free vector two cycles after the report. The replay runs three cycles behind, so
  // that it knows every take and release of the cycles it steps. It keeps each bank's free vector
  // and pre-selected tags as counts, and the rank that RD loads when a group leaves it. A rank of -1
  // is not known, after a redirect, until a group with a predicate destination shows it.
  localparam int PRED_TRACE = 64;
  localparam int PRED_SHORT_LIMIT = 3;
  int     pred_take [PRED_TRACE][4];
  int     pred_release [PRED_TRACE][4];
  bit     pred_advance [PRED_TRACE];
  int     pred_rotated [PRED_TRACE];
  int     pred_free [4];
  int     pred_picks [4];
  int     pred_rank_free [4];
  int     pred_group_take [4];
  int     pred_rank = 0;
  int     pred_rank_rotated = 0;
  bit     pred_learn = 1'b0;
  longint pred_replayed = 0;
  longint pred_exact = 0;
  longint pred_learned = 0;
  longint pred_moved = 0;

  // Dispatched micro-ops not yet committed, by sequence number
  typedef struct {
    bit first;
    bit last;
    int cls;
    int arch;
    int new_tag;
    int old_tag;
    int log_pos;
    bit ckpt_valid;
    int ckpt_idx;
    longint cycle;
  } entry_t;

  entry_t rob [ROB_SIZE];
  int rob_head = 0;
  int rob_tail = 0;
  int log_head = 0;

  // Live checkpoints
  bit ckpt_live [CKPT_COUNT];
  int ckpt_used = 0;
  longint ckpt_full_cycle = -1000;

  // Expected instruction stream
  int expect_send = 0;
  int expect_slot = 0;
  int expect_k = 0;
  bit resync = 1'b1;
  longint resync_cycle = 0;
  int resync_slack = 0;
  bit aligned = 1'b1;
  int block_pos = 0;

  // Decisions that depend on configuration: 0 off, 1 on, 2 changing
  int fusion_state = 1;
  int elim_state = 1;
  bit fusion_guaranteed = 1'b0;
  bit elim_guaranteed = 1'b0;

  // Statistics
  longint uops_dispatched = 0;
  longint groups_dispatched = 0;
  longint fused_seen = 0;
  longint elim_seen = 0;
  longint ckpt_taken = 0;
  longint uops_committed = 0;
  longint redirects = 0;
  longint last_dispatch_cycle = 0;

  // Group context while one dispatch group is checked
  bit group_branch_seen;
  bit written_now [4][32];
  bit written_previous [4][32];
  int elim_now [4][TAG_SPACE];
  int elim_previous [4][TAG_SPACE];
  int class_first_bank [4];
  int class_count [4];
  longint previous_group_cycle = -10;
  longint last_redirect_cycle = -1000;

  // Pending rollbacks of redirects
  typedef struct {
    int first_squashed;
    int target;
    bit survive;
    bit kind;
    longint cycle;
    longint apply_at;
  } rollback_t;

  // Dispatch shows squashed micro-ops up to cycle 1 after a redirect, and groups taken at the
  // north port up to the end of cycle 1 are dropped
  int dispatch_slack = 1;
  int fetch_slack = 1;

  rollback_t rollbacks [$];

  // Return the model to the state after a core reset
  function automatic void reset_model(longint cycle);
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 32; a++) begin
        map_now[c][a] = (c != 0 && a < class_archs(c)) ? reset_tag(c, a) : a;
        map_inst[c][a] = map_now[c][a];
        written_now[c][a] = 1'b0;
        written_previous[c][a] = 1'b0;
      end
      for (int t = 0; t < TAG_SPACE; t++) begin
        refs[c][t] = 0;
        touched[c][t] = cycle;
        elim_now[c][t] = 0;
        elim_previous[c][t] = 0;
      end
      bank_next[c] = 0;
      bank_known[c] = c != 0;
      for (int a = 0; a < class_archs(c); a++) begin
        refs[c][map_now[c][a]] = 1;
      end
    end
    rob_head = 0;
    rob_tail = 0;
    log_head = 0;
    for (int i = 0; i < CKPT_COUNT; i++) begin
      ckpt_live[i] = 1'b0;
    end
    ckpt_used = 0;
    ckpt_full_cycle = cycle;
    pred_replay_start(cycle, 0);
    rollbacks.delete();
    restart_open = 1'b0;
    previous_group_cycle = -10;
    start_resync(cycle, 0);
  endfunction

  function automatic void clear_sends();
    send_count = 0;
    for (int i = 0; i < FETCH_TAGS; i++) begin
      send_of_tag[i] = -1;
    end
  endfunction

  // Record a group taken at the north port in this cycle
  function automatic void accept_group(int group, logic [7:0] mask, longint cycle);
    if (send_count >= SEND_MAX) begin
      fail("bench send table full");
      return;
    end
    send_group[send_count] = group;
    send_mask[send_count] = mask;
    send_cycle[send_count] = cycle;
    send_of_tag[group % FETCH_TAGS] = send_count;
    send_count++;
  endfunction

  // After a redirect or reset the stream restarts at the first instruction of a group taken later
  function automatic void start_resync(longint cycle, int slack);
    resync = 1'b1;
    resync_cycle = cycle;
    resync_slack = slack;
    expect_k = 0;
  endfunction

  // A slot holds an instruction when the vectors have one there and the bench sent it valid
  function automatic bit slot_valid(int send, int slot);
    return inst_count[send_group[send] * 8 + slot] > 0 && send_mask[send][slot];
  endfunction

  function automatic int first_valid_slot(int send);
    for (int s = 0; s < 8; s++) begin
      if (slot_valid(send, s)) begin
        return s;
      end
    end
    return 8;
  endfunction

  // Skip invalid slots in groups already taken
  function automatic void skip_invalid();
    while (expect_send < send_count && !slot_valid(expect_send, expect_slot)) begin
      expect_slot++;
      if (expect_slot >= 8) begin
        expect_slot = 0;
        expect_send++;
      end
    end
  endfunction

  // A restarted stream begins at a group taken after the restart; groups taken within the slack
  // may have been dropped, later ones may not
  function automatic bit resume_allowed(int send);
    if (send_cycle[send] <= resync_cycle) begin
      return 1'b0;
    end
    for (int s = send - 1; s >= 0 && send_cycle[s] > resync_cycle; s--) begin
      if (send_cycle[s] > resync_cycle + resync_slack && first_valid_slot(s) < 8) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Source field as rename must send it
  function automatic logic [10:0] renamed_source(logic [10:0] field, bit is_reg, int snapshot [4][32]);
    int cls;
    if (!is_reg) begin
      return field;
    end
    cls = int'(field[10:9]);
    if (cls == 0) begin
      return '0;
    end
    return {field[10:9], 9'(snapshot[cls][field[4:0]])};
  endfunction

  function automatic logic [10:0] source_of(uop_t u, int n);
    case (n)
      0: return u.src0;
      1: return u.src1;
      default: return u.src2;
    endcase
  endfunction

  function automatic bit ckpt_must_take();
    return ckpt_used < CKPT_COUNT && now - ckpt_full_cycle > 8;
  endfunction

  // Start checking one dispatch group
  function automatic void group_begin();
    group_branch_seen = 1'b0;
    for (int c = 0; c < 4; c++) begin
      class_first_bank[c] = bank_known[c] ? bank_next[c] : -1;
      class_count[c] = 0;
    end
  endfunction

  // Finish one dispatch group: its writes become the previous group's for move elimination
  function automatic void group_end(int lanes);
    for (int c = 1; c < 3; c++) begin
      if (class_count[c] > 0) begin
        bank_known[c] = class_first_bank[c] >= 0;
        bank_next[c] = (class_first_bank[c] + class_count[c]) % class_banks(c);
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 32; a++) begin
        written_previous[c][a] = written_now[c][a];
        written_now[c][a] = 1'b0;
      end
    end
    for (int c = 1; c < 3; c++) begin
      for (int t = 0; t < TAG_SPACE; t++) begin
        elim_previous[c][t] = elim_now[c][t];
        elim_now[c][t] = 0;
      end
    end
    if (lanes > 0) begin
      pred_group_end();
      previous_group_cycle = now;
      groups_dispatched++;
      last_dispatch_cycle = now;
    end
    if (ckpt_used >= CKPT_COUNT) begin
      ckpt_full_cycle = now;
    end
  endfunction

  // Check one dispatched micro-op against the expected stream and the shadow map
  function automatic void check_uop(uop_t u, int lane);
    int send;
    int line;
    int slot;
    int first;
    arch_uop_t e;
    bit eliminated;
    int cls;
    int arch;
    int tag;
    int source_tag;
    int old_tag;
    int seq;
    logic [10:0] want;
    logic [10:0] got;
    bit adjacent_previous;
    string where;

    send = send_of_tag[u.fetch_tag];
    slot = int'(u.slot);
    if (send < 0) begin
      fail($sformatf("lane %0d: fetch tag %0d was never taken at the north port", lane, u.fetch_tag));
      return;
    end
    line = send_group[send] * 8 + slot;
    where = $sformatf("lane %0d, instruction %0d (tag %0d slot %0d)", lane, line, u.fetch_tag, slot);

    // Program order
    if (resync) begin
      first = first_valid_slot(send);
      if (!resume_allowed(send) || slot != first) begin
        fail($sformatf("%s: stream restarted at a group or slot that was squashed or skipped", where));
      end
      expect_send = send;
      expect_slot = slot;
      expect_k = 0;
      resync = 1'b0;
      aligned = 1'b1;
      block_pos = 0;
    end
    skip_invalid();
    if (send != expect_send || slot != expect_slot) begin
      fail($sformatf("%s: out of program order, expected instruction %0d", where,
                     expect_send < send_count ? send_group[expect_send] * 8 + expect_slot : -1));
      expect_send = send;
      expect_slot = slot;
      expect_k = 0;
    end
    if (!slot_valid(send, slot)) begin
      fail($sformatf("%s: micro-op for an invalid slot", where));
      return;
    end

    // Expected form
    if (u.fused) begin
      if (fused_entry[line] < 0 || expect_k != 0 || slot == 7 || !slot_valid(send, slot + 1)) begin
        fail($sformatf("%s: fused micro-op for a pair that is not fusible", where));
        e = expected_uop(inst_first[line] + (expect_k < inst_count[line] ? expect_k : 0));
      end else begin
        e = expected_fused(fused_entry[line]);
        if (fusion_state == 0) begin
          fail($sformatf("%s: pair fused while fusion is disabled", where));
        end
      end
    end else begin
      if (expect_k >= inst_count[line]) begin
        fail($sformatf("%s: more micro-ops than the instruction has", where));
        expect_k = inst_count[line] - 1;
      end
      e = expected_uop(inst_first[line] + expect_k);
      // Reads cut an aligned stream of single-micro-op instructions into blocks of W, so a listed
      // pair fuses unless it straddles two blocks
      if (expect_k == 0 && fused_entry[line] >= 0 && fusion_guaranteed && fusion_state == 1 && aligned
          && block_pos != W - 1 && group_full_single[send_group[send]] && send_mask[send] == 8'hFF
          && slot_valid(send, slot + 1)) begin
        fail($sformatf("%s: fusible pair in one group read sent unfused", where));
      end
    end

    // Sources read the map as it was before the instruction
    if (expect_k == 0) begin
      map_inst = map_now;
    end
    for (int n = 0; n < 3; n++) begin
      want = renamed_source(source_of(e.uop, n), e.src_reg[n], map_inst);
      got = source_of(u, n);
      if (got !== want) begin
        fail($sformatf("%s: src%0d is %h, expected %h", where, n, got, want));
      end
    end

    // Fields that pass through
    if (u.imm !== e.uop.imm) begin
      fail($sformatf("%s: imm is %h, expected %h", where, u.imm, e.uop.imm));
    end
    if (u.fused !== e.uop.fused || u.fetch_tag !== e.uop.fetch_tag || u.slot !== e.uop.slot) begin
      fail($sformatf("%s: fused, fetch tag or slot differ from the expected micro-op", where));
    end
    if (u.dst_cls !== e.uop.dst_cls) begin
      fail($sformatf("%s: destination class %0d, expected %0d", where, u.dst_cls, e.uop.dst_cls));
    end

    // Destination, old tag and new tag
    cls = int'(e.uop.dst_cls);
    eliminated = 1'b0;
    tag = -1;
    arch = 0;
    old_tag = 0;
    if (cls != 0) begin
      arch = int'(e.uop.dst_tag[4:0]);
      old_tag = map_now[cls][arch];
      if (int'(u.old_tag) != old_tag) begin
        fail($sformatf("%s: old tag %0d, expected %0d", where, u.old_tag, map_now[cls][arch]));
      end
      eliminated = e.move && u.func == {F_MOVE, 5'b0, cls == int'(CLS_VEC)};
      tag = int'(u.dst_tag);
      if (eliminated) begin
        source_tag = map_inst[cls][e.uop.src0[4:0]];
        elim_seen++;
        if (elim_state == 0) begin
          fail($sformatf("%s: move eliminated while elimination is disabled", where));
        end
        if (tag != source_tag) begin
          fail($sformatf("%s: eliminated move takes tag %0d, its source has %0d", where, tag, source_tag));
        end
        if (written_now[cls][e.uop.src0[4:0]]) begin
          fail($sformatf("%s: move eliminated although an older lane writes its source", where));
        end
        adjacent_previous = previous_group_cycle == now - 1;
        if (adjacent_previous && written_previous[cls][e.uop.src0[4:0]]) begin
          fail($sformatf("%s: move eliminated although the group in RN writes its source", where));
        end
        if (elim_now[cls][source_tag] > 0) begin
          fail($sformatf("%s: second eliminated move of tag %0d in one group", where, source_tag));
        end
        if (refs[cls][source_tag] - (adjacent_previous ? elim_previous[cls][source_tag] : 0) > 1) begin
          fail($sformatf("%s: move eliminated with tag %0d counted %0d", where, source_tag, refs[cls][source_tag]));
        end
        refs[cls][tag]++;
        elim_now[cls][tag]++;
        class_count[cls]++;
        if (refs[cls][tag] > 3) begin
          fail($sformatf("%s: reference count of tag %0d reaches %0d", where, tag, refs[cls][tag]));
        end
      end else begin
        if (u.func !== e.uop.func) begin
          fail($sformatf("%s: func is %h, expected %h", where, u.func, e.uop.func));
        end
        if (e.move && elim_guaranteed && elim_state == 1) begin
          source_tag = map_inst[cls][e.uop.src0[4:0]];
          if (!written_now[cls][e.uop.src0[4:0]] && !written_previous[cls][e.uop.src0[4:0]]
              && elim_now[cls][source_tag] == 0 && elim_previous[cls][source_tag] == 0
              && refs[cls][source_tag] == 1 && now - touched[cls][source_tag] > 80
              && now - last_redirect_cycle > 80) begin
            fail($sformatf("%s: eligible move was not eliminated", where));
          end
        end
        if (tag >= class_tags(cls)) begin
          fail($sformatf("%s: new tag %0d out of range", where, tag));
        end else begin
          if (refs[cls][tag] != 0) begin
            fail($sformatf("%s: new tag %0d of class %0d is still in use", where, tag, cls));
          end
          // The n-th destination of a class takes bank (r + n) mod banks. For the predicate class the
          // replay gives r, the rotation unless its bank is short, then the bank with the most free tags
          if (class_first_bank[cls] < 0) begin
            class_first_bank[cls] = (bank_of(cls, tag) - class_count[cls] + 8 * class_banks(cls)) % class_banks(cls);
          end else if (bank_of(cls, tag) != (class_first_bank[cls] + class_count[cls]) % class_banks(cls)) begin
            fail($sformatf("%s: class-%0d tag %0d from bank %0d, expected bank %0d%s", where, cls, tag,
                           bank_of(cls, tag), (class_first_bank[cls] + class_count[cls]) % class_banks(cls),
                           cls == 3 ? pred_rank_note() : ""));
          end
          if (cls == 3) begin
            pred_group_take[bank_of(cls, tag)]++;
          end
          class_count[cls]++;
          refs[cls][tag] = 1;
        end
      end
      map_now[cls][arch] = tag;
      written_now[cls][arch] = 1'b1;
    end else begin
      if (u.func !== e.uop.func) begin
        fail($sformatf("%s: func is %h, expected %h", where, u.func, e.uop.func));
      end
    end

    // Checkpoint
    if (u.ckpt_valid) begin
      if (!e.cond_branch || group_branch_seen) begin
        fail($sformatf("%s: checkpoint taken by a micro-op that is not the group's first conditional branch", where));
      end else if (ckpt_live[u.ckpt_idx]) begin
        fail($sformatf("%s: checkpoint %0d is still live", where, u.ckpt_idx));
      end
      if (!ckpt_live[u.ckpt_idx]) begin
        ckpt_used++;
      end
      ckpt_live[u.ckpt_idx] = 1'b1;
      ckpt_taken++;
    end else if (e.cond_branch && !group_branch_seen && ckpt_must_take()) begin
      fail($sformatf("%s: first conditional branch of the group took no checkpoint with %0d live", where, ckpt_used));
    end
    if (e.cond_branch) begin
      group_branch_seen = 1'b1;
    end

    // Log position and occupancy
    if (int'(u.log_pos) != log_head) begin
      fail($sformatf("%s: log position %0d, expected %0d", where, u.log_pos, log_head));
    end
    dest_at[u.log_pos] = cls != 0;
    log_head = (log_head + 1) % LOG_DEPTH;
    if (rob_tail - rob_head >= LOG_DEPTH) begin
      fail($sformatf("%s: more than %0d micro-ops between rename and commit", where, LOG_DEPTH));
    end

    if (trace) begin
      $display("trace %0d: seq %0d line %0d k %0d log %0d cls %0d arch %0d tag %0d old %0d elim %0d ckpt %0d/%0d",
               now, rob_tail, line, expect_k, u.log_pos, cls, arch, tag, old_tag, eliminated, u.ckpt_valid, u.ckpt_idx);
    end

    // Record it for commit and recovery
    seq = rob_tail % ROB_SIZE;
    rob[seq].first = expect_k == 0;
    rob[seq].last = e.last || u.fused;
    rob[seq].cls = cls;
    rob[seq].arch = arch;
    rob[seq].new_tag = tag;
    rob[seq].old_tag = old_tag;
    rob[seq].log_pos = int'(u.log_pos);
    rob[seq].ckpt_valid = u.ckpt_valid;
    rob[seq].ckpt_idx = int'(u.ckpt_idx);
    rob[seq].cycle = now;
    rob_tail++;
    uops_dispatched++;
    if (u.fused) begin
      fused_seen++;
    end

    // Advance the expected stream
    if (u.fused) begin
      expect_k = 0;
      expect_slot += 2;
      block_pos = (block_pos + 2) % W;
    end else if (e.last || expect_k + 1 >= inst_count[line]) begin
      block_pos = (block_pos + 1) % W;
      if (e.last != (expect_k + 1 == inst_count[line])) begin
        fail($sformatf("%s: last flag of micro-op %0d disagrees with the vectors", where, expect_k));
      end
      expect_k = 0;
      expect_slot++;
    end else begin
      expect_k++;
    end
    if (expect_slot >= 8) begin
      expect_slot -= 8;
      expect_send++;
    end
    if (!group_full_single[send_group[send]] || send_mask[send] != 8'hFF) begin
      aligned = 1'b0;
    end
  endfunction

  // Check the lanes of one dispatch cycle
  function automatic void check_group(logic [W-1:0] valid, logic [W*UOP_BITS-1:0] uops);
    int lanes;
    bit gap;
    uop_t u;
    lanes = 0;
    gap = 1'b0;
    pred_replay_to(now - 3);
    bank_known[3] = !pred_learn && pred_rank >= 0;
    bank_next[3] = pred_rank;
    group_begin();
    for (int lane = 0; lane < W; lane++) begin
      if (valid[lane]) begin
        if (gap) begin
          fail($sformatf("dispatch lane %0d valid above an empty lane", lane));
        end
        u = uop_t'(uops[lane * UOP_BITS +: UOP_BITS]);
        check_uop(u, lane);
        lanes++;
      end else begin
        gap = 1'b1;
      end
    end
    group_end(lanes);
  endfunction

  // Undo one squashed micro-op
  function automatic void undo(int seq);
    int index;
    index = seq % ROB_SIZE;
    if (rob[index].cls != 0) begin
      map_now[rob[index].cls][rob[index].arch] = rob[index].old_tag;
      if (rob[index].new_tag >= 0) begin
        refs[rob[index].cls][rob[index].new_tag]--;
        touched[rob[index].cls][rob[index].new_tag] = now;
        pred_freed(rob[index].cls, rob[index].new_tag);
      end
    end
    if (rob[index].ckpt_valid) begin
      ckpt_live[rob[index].ckpt_idx] = 1'b0;
      ckpt_used--;
    end
  endfunction

  // Apply the rollbacks whose dispatch window has passed
  function automatic void apply_rollbacks();
    rollback_t r;
    while (rollbacks.size() > 0 && rollbacks[0].apply_at <= now) begin
      r = rollbacks.pop_front();
      if (r.first_squashed < rob_head) begin
        fail("bench: rollback below committed micro-ops");
        continue;
      end
      restart_redirect(r);
      for (int seq = rob_tail - 1; seq >= r.first_squashed; seq--) begin
        undo(seq);
      end
      if (r.first_squashed < rob_tail) begin
        rob_tail = r.first_squashed;
      end
      log_head = (rob[r.target % ROB_SIZE].log_pos + (r.survive ? 1 : 0)) % LOG_DEPTH;
      bank_known[1] = 1'b0;
      bank_known[2] = 1'b0;
      bank_known[3] = 1'b0;
      // The rank of the first group after a redirect may come from the group renamed in cycle 0,
      // which never reaches the port, so that group's first predicate bank is learned
      pred_learn = 1'b1;
      previous_group_cycle = -10;
      start_resync(r.cycle + fetch_slack, 0);
    end
  endfunction

  // Oldest sequence number that a pending redirect squashes
  function automatic int squash_floor();
    int floor;
    floor = rob_tail;
    foreach (rollbacks[i]) begin
      if (rollbacks[i].first_squashed < floor) begin
        floor = rollbacks[i].first_squashed;
      end
    end
    return floor;
  endfunction

  // Build the commit report of this cycle
  function automatic logic [CMT_SLOTS*CMT_SLOT_BITS-1:0] commit_step(int slots, int latency);
    logic [CMT_SLOTS*CMT_SLOT_BITS-1:0] report;
    cmt_slot_t entry;
    int floor;
    int last;
    int index;
    int taken;
    report = '0;
    floor = squash_floor();
    taken = 0;
    while (taken < slots && rob_head < floor) begin
      // An instruction commits only when all of its micro-ops have been dispatched long enough
      last = rob_head;
      while (last < floor && !rob[last % ROB_SIZE].last) begin
        last++;
      end
      if (last >= floor || rob[last % ROB_SIZE].cycle + latency > now) begin
        break;
      end
      while (taken < slots && rob_head <= last) begin
        index = rob_head % ROB_SIZE;
        entry.valid = 1'b1;
        entry.cls = 2'(rob[index].cls);
        entry.old_tag = rob[index].cls != 0 ? 9'(rob[index].old_tag) : 9'd0;
        report[taken * CMT_SLOT_BITS +: CMT_SLOT_BITS] = entry;
        if (rob[index].cls != 0) begin
          refs[rob[index].cls][rob[index].old_tag]--;
          touched[rob[index].cls][rob[index].old_tag] = now;
          pred_freed(rob[index].cls, rob[index].old_tag);
          if (refs[rob[index].cls][rob[index].old_tag] < 0) begin
            fail("bench: reference count below zero");
          end
        end
        if (rob[index].ckpt_valid) begin
          ckpt_live[rob[index].ckpt_idx] = 1'b0;
          ckpt_used--;
        end
        rob_head++;
        taken++;
        uops_committed++;
      end
    end
    return report;
  endfunction

  // Schedule a redirect presented in this cycle
  function automatic logic [15:0] redirect_to(int target, bit kind, bit survive, int delay);
    rollback_t r;
    rdr_target_t t;
    int index;
    index = target % ROB_SIZE;
    r.target = target;
    r.survive = kind == RDR_CHECKPOINT ? 1'b1 : survive;
    r.kind = kind;
    r.first_squashed = r.survive ? target + 1 : target;
    r.cycle = now;
    r.apply_at = now + delay;
    rollbacks.push_back(r);
    t.kind = kind;
    t.log_pos = 9'(rob[index].log_pos);
    if (kind == RDR_CHECKPOINT) begin
      t.ckpt_idx = 6'(rob[index].ckpt_idx);
      t.log_pos = 9'(random_word());
    end else begin
      t.ckpt_idx = {5'(random_word()), survive};
    end
    redirects++;
    last_redirect_cycle = now;
    if (trace) begin
      $display("trace %0d: redirect kind %0d target seq %0d log %0d ckpt %0d survive %0d, rob %0d..%0d",
               now, kind, target, rob[index].log_pos, rob[index].ckpt_idx, r.survive, rob_head, rob_tail);
    end
    return t;
  endfunction

  // Micro-ops in flight and free entries
  function automatic int in_flight();
    return rob_tail - rob_head;
  endfunction

  function automatic int free_in_bank(int cls, int bank);
    int size;
    int count;
    size = class_tags(cls) / class_banks(cls);
    count = 0;
    for (int t = bank * size; t < (bank + 1) * size; t++) begin
      if (refs[cls][t] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Start the replay from the tracked tags, with the pre-selected tags of every bank filled
  function automatic void pred_replay_start(longint cycle, int rank);
    int free;
    for (int i = 0; i < PRED_TRACE; i++) begin
      pred_advance[i] = 1'b0;
      pred_rotated[i] = -1;
      for (int b = 0; b < PRED_BANKS; b++) begin
        pred_take[i][b] = 0;
        pred_release[i][b] = 0;
      end
    end
    for (int b = 0; b < PRED_BANKS; b++) begin
      free = free_in_bank(3, b);
      pred_picks[b] = free < 2 ? free : 2;
      pred_free[b] = free - pred_picks[b];
      pred_rank_free[b] = pred_free[b];
      pred_group_take[b] = 0;
    end
    pred_rank = rank;
    pred_rank_rotated = rank;
    pred_learn = 1'b0;
    pred_replayed = cycle;
  endfunction

  // Step the replay through a cycle: a group leaving RD loads the rank from its rotated bank and
  // the free vectors of that cycle, then the banks give their taken picks, refill them and take
  // the released tags
  function automatic void pred_replay_to(longint last);
    int index;
    int kept;
    int fill;
    while (pred_replayed <= last) begin
      index = int'(pred_replayed % PRED_TRACE);
      if (pred_advance[index]) begin
        for (int b = 0; b < PRED_BANKS; b++) begin
          pred_rank_free[b] = pred_free[b];
        end
        pred_rank_rotated = pred_rotated[index];
        pred_rank = pred_rank_rule(pred_rotated[index]);
      end
      for (int b = 0; b < PRED_BANKS; b++) begin
        kept = pred_picks[b] - pred_take[index][b];
        kept = kept < 0 ? 0 : kept;
        fill = 2 - kept < pred_free[b] ? 2 - kept : pred_free[b];
        pred_picks[b] = kept + fill;
        pred_free[b] = pred_free[b] - fill + pred_release[index][b];
        pred_take[index][b] = 0;
        pred_release[index][b] = 0;
      end
      pred_advance[index] = 1'b0;
      pred_rotated[index] = -1;
      pred_replayed++;
    end
  endfunction

  // Record a predicate tag freed by a commit report or an undo driven in this cycle
  function automatic void pred_freed(int cls, int tag);
    if (cls == 3 && refs[cls][tag] == 0) begin
      pred_release[(now + 1) % PRED_TRACE][bank_of(cls, tag)]++;
    end
  endfunction

  // Keep the rotated bank unless another bank holds more than PRED_SHORT_LIMIT free tags more,
  // else take the bank with the most, ties to the lowest
  function automatic int pred_rank_rule(int rotated);
    int most;
    bit short;
    if (rotated < 0) begin
      return -1;
    end
    most = 0;
    short = 1'b0;
    for (int b = 0; b < PRED_BANKS; b++) begin
      if (pred_free[b] > pred_free[most]) begin
        most = b;
      end
      if (pred_free[b] > pred_free[rotated] + PRED_SHORT_LIMIT) begin
        short = 1'b1;
      end
    end
    if (short) begin
      pred_moved++;
      return most;
    end
    return rotated;
  endfunction

  // Record the takes and the rotated bank of a group that reached the port, which left RD two
  // cycles ago. The rotation is not known while the group's own first bank is not.
  function automatic void pred_group_end();
    int index;
    index = int'((now - 2) % PRED_TRACE);
    pred_advance[index] = 1'b1;
    pred_rotated[index] = class_first_bank[3] < 0 ? -1 : (class_first_bank[3] + class_count[3]) % PRED_BANKS;
    for (int b = 0; b < PRED_BANKS; b++) begin
      pred_take[index][b] += pred_group_take[b];
      pred_group_take[b] = 0;
    end
    if (class_count[3] > 0) begin
      if (bank_known[3]) begin
        pred_exact++;
      end else begin
        pred_learned++;
      end
    end
    pred_learn = 1'b0;
  endfunction

  function automatic string pred_rank_note();
    return $sformatf(" (rotated bank %0d, free tags %0d %0d %0d %0d when the group before left RD)",
                     pred_rank_rotated, pred_rank_free[0], pred_rank_free[1], pred_rank_free[2],
                     pred_rank_free[3]);
  endfunction

  // A stall is explained when the log is nearly full or a bank the next group may need is empty
  function automatic string stall_reason();
    if (LOG_DEPTH - in_flight() < W) begin
      return "log full";
    end
    for (int c = 1; c < 4; c++) begin
      for (int b = 0; b < class_banks(c); b++) begin
        if (free_in_bank(c, b) < (c == 3 ? 2 : 1)) begin
          return $sformatf("class %0d bank %0d empty", c, b);
        end
      end
    end
    return "";
  endfunction

  // Free tags of a bank, up to two, that were freed early enough to be pre-selected for a group
  // renamed two cycles ago
  function automatic int settled_in_bank(int cls, int bank);
    int size;
    int count;
    size = class_tags(cls) / class_banks(cls);
    count = 0;
    for (int t = bank * size; t < (bank + 1) * size; t++) begin
      if (refs[cls][t] == 0 && now - touched[cls][t] > 4) begin
        count++;
        if (count >= 2) begin
          break;
        end
      end
    end
    return count;
  endfunction

  // A group takes one tag from an integer or vector bank and two from a predicate and flag bank at most
  function automatic bit tags_short();
    for (int c = 1; c < 4; c++) begin
      for (int b = 0; b < class_banks(c); b++) begin
        if (settled_in_bank(c, b) < (c == 3 ? 2 : 1)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Restart after a redirect
  // Each recovery is timed as the recovery section of the specification gives it, and the first
  // micro-op of the new path must reach dispatch in the cycle that follows from it. The group that
  // rename takes in cycle 0 of a redirect never reaches the port, so every group that it could have
  // been is tried, and the dispatch cycle must match one of them.
  localparam int HISTORY = 4096;
  localparam int CHAIN_MAX = 16;
  localparam int GUESS_MAX = 64;
  localparam int RESTART_FRONT_END = 7;

  typedef struct {
    longint cycle;
    bit     kind;
    int     squashed;
    int     trimmed;
  } restart_redirect_t;

  bit                commit_frees [HISTORY];
  int                credit_use [HISTORY];
  bit                short_at [HISTORY];
  bit                dest_at [LOG_DEPTH];
  restart_redirect_t chain [CHAIN_MAX];
  int                chain_count = 0;
  bit                restart_open = 1'b0;
  bit                restart_judged = 1'b1;
  int                restart_head = 0;
  int                guess_count = 0;
  int                guess_size [GUESS_MAX];
  int                guess_dest [GUESS_MAX];
  longint            restart_exact = 0;
  longint            restart_choice = 0;
  longint            restart_stalled = 0;
  longint            restart_unjudged = 0;

  // Record the commit frees and credits of this cycle, after they are driven
  function automatic void restart_record(logic [CMT_SLOTS*CMT_SLOT_BITS-1:0] report, int in_use);
    cmt_slot_t entry;
    bit frees;
    frees = 1'b0;
    for (int s = 0; s < CMT_SLOTS; s++) begin
      entry = cmt_slot_t'(report[s * CMT_SLOT_BITS +: CMT_SLOT_BITS]);
      frees = frees | (entry.valid && entry.cls != CLS_NONE);
    end
    commit_frees[now % HISTORY] = frees;
    credit_use[now % HISTORY] = in_use;
    short_at[now % HISTORY] = tags_short() || LOG_DEPTH - in_flight() < 2 * W;
  endfunction

  // Whether rename may have been held in a cycle by credits, log entries or tags
  function automatic bit held_at(longint cycle, int lanes);
    return CREDITS_AFTER_RESET - credit_use[(cycle - 2) % HISTORY] < lanes || short_at[(cycle + 2) % HISTORY];
  endfunction

  // Add one guessed group, unless it is there already
  function automatic void add_guess(int size, int dest);
    for (int g = 0; g < guess_count; g++) begin
      if (guess_size[g] == size && guess_dest[g] == dest) begin
        return;
      end
    end
    if (guess_count < GUESS_MAX) begin
      guess_size[guess_count] = size;
      guess_dest[guess_count] = dest;
      guess_count++;
    end
  endfunction

  // List the groups that rename may have taken in cycle 0: whole instructions that follow the last
  // micro-op presented, from fetch groups taken early enough, with each fusible pair fused or not
  function automatic void guess_hidden_group(longint redirect_cycle);
    int send;
    int slot;
    int line;
    int size;
    int dest;
    int pair;
    bit fuse;
    guess_count = 0;
    add_guess(0, 0);
    for (int choice = 0; choice < (1 << W); choice++) begin
      send = expect_send;
      slot = expect_slot;
      size = 0;
      dest = 0;
      pair = 0;
      forever begin
        while (send < send_count && !slot_valid(send, slot)) begin
          slot++;
          if (slot >= 8) begin
            slot = 0;
            send++;
          end
        end
        if (send >= send_count || send_cycle[send] + RESTART_FRONT_END > redirect_cycle) begin
          break;
        end
        line = send_group[send] * 8 + slot;
        fuse = 1'b0;
        if (fused_entry[line] >= 0 && fusion_state != 0 && slot < 7 && slot_valid(send, slot + 1)
            && inst_count[line] == 1 && inst_count[line + 1] == 1 && pair < W) begin
          fuse = choice[pair];
          pair++;
        end
        if (fuse) begin
          if (size + 1 > W) begin
            break;
          end
          dest = dest | (int'(expected_fused(fused_entry[line]).uop.dst_cls != CLS_NONE) << size);
          size++;
          slot += 2;
        end else begin
          if (size + inst_count[line] > W) begin
            break;
          end
          for (int k = 0; k < inst_count[line]; k++) begin
            dest = dest | (int'(expected_uop(inst_first[line] + k).uop.dst_cls != CLS_NONE) << (size + k));
          end
          size += inst_count[line];
          slot++;
        end
        if (slot >= 8) begin
          slot -= 8;
          send++;
        end
        add_guess(size, dest);
      end
    end
  endfunction

  // Walk, trim and hold of the recovery, for one guess of the hidden group. Returns the first cycle
  // with rn_hold low. Commit frees after the cycle known count as none, which can only make it early.
  function automatic longint hold_low_cycle(int guess, longint known);
    int position;
    int left;
    int lane;
    int below;
    int take;
    int apply_index;
    int trim_left;
    int size;
    int offset;
    longint cycle;
    longint arrival;
    longint trim_from;
    longint restore_at;
    longint last_busy;
    longint last_apply;
    bit holding;
    bit trim_on;
    bit east;
    bit busy;
    bit refused;
    bit accept;
    bit room;
    bit found;
    bit valid;

    size = guess_size[guess];
    position = (restart_head + size) % LOG_DEPTH;
    left = 0;
    arrival = -1;
    holding = 1'b0;
    trim_on = 1'b0;
    trim_left = 0;
    trim_from = 0;
    restore_at = -1;
    cycle = chain[0].cycle;
    last_busy = cycle;
    last_apply = chain[chain_count - 1].cycle + 2;
    forever begin
      east = 1'b0;
      apply_index = -1;
      for (int i = 0; i < chain_count; i++) begin
        east = east | (chain[i].cycle + 1 == cycle);
        if (chain[i].cycle + 2 == cycle) begin
          apply_index = i;
        end
      end
      busy = east || apply_index >= 0 || restore_at == cycle || left > 0 || holding || trim_on;

      // Accept the walk register, then capture the row that arrives
      refused = cycle <= known && commit_frees[(cycle - 1) % HISTORY];
      accept = holding && !refused;
      room = !holding || !refused;
      found = 1'b0;
      valid = 1'b0;
      if (apply_index < 0 && left > 0 && arrival == cycle) begin
        if (room) begin
          lane = position % W;
          below = lane == 0 ? W : lane;
          take = left < below ? left : below;
          for (int n = 0; n < take; n++) begin
            offset = (position - 1 - n + LOG_DEPTH - restart_head) % LOG_DEPTH;
            if (offset < size) begin
              valid = valid | guess_dest[guess][offset];
            end else begin
              valid = valid | dest_at[(position - 1 - n + LOG_DEPTH) % LOG_DEPTH];
            end
          end
          position = (position - take + LOG_DEPTH) % LOG_DEPTH;
          left -= take;
          arrival = left > 0 ? cycle + 1 : -1;
          found = 1'b1;
        end else begin
          arrival = cycle + 2;
        end
      end
      if (found) begin
        holding = valid;
      end else if (accept) begin
        holding = 1'b0;
      end

      // Trim one checkpoint per cycle, never in the squash or apply cycle of a redirect
      if (trim_on && cycle >= trim_from && !east && apply_index < 0) begin
        if (trim_left > 0) begin
          trim_left--;
        end else begin
          trim_on = 1'b0;
        end
      end

      // Apply a redirect, and read the top row again two cycles later
      if (apply_index >= 0) begin
        if (left == 0 || arrival < 0 || arrival == cycle) begin
          arrival = cycle + 2;
        end
        left += chain[apply_index].squashed + (apply_index == 0 ? size : 0);
        if (left == 0) begin
          arrival = -1;
        end
        if (chain[apply_index].kind == RDR_CHECKPOINT) begin
          restore_at = cycle + 1;
          trim_on = 1'b0;
          trim_left = 0;
        end else begin
          trim_on = 1'b1;
          trim_left += chain[apply_index].trimmed;
          trim_from = cycle + 3;
        end
      end

      if (busy) begin
        last_busy = cycle;
      end else if (cycle > last_apply + 1) begin
        break;
      end
      cycle++;
    end
    return last_busy + 2;
  endfunction

  // Earliest cycle in which rename may take the first group of any guess, as far as known now
  function automatic longint restart_earliest(longint known);
    longint earliest;
    longint cycle;
    earliest = -1;
    for (int g = 0; g < guess_count; g++) begin
      cycle = hold_low_cycle(g, known) + 1;
      if (earliest < 0 || cycle < earliest) begin
        earliest = cycle;
      end
    end
    return earliest;
  endfunction

  // Add a redirect to the recovery in progress, or start one, when its rollback is applied
  function automatic void restart_redirect(rollback_t r);
    restart_redirect_t entry;
    entry.cycle = r.cycle;
    entry.kind = r.kind;
    entry.squashed = rob_tail - r.first_squashed;
    entry.trimmed = 0;
    if (r.kind == RDR_LOG) begin
      for (int seq = r.first_squashed; seq < rob_tail; seq++) begin
        if (rob[seq % ROB_SIZE].ckpt_valid && ckpt_live[rob[seq % ROB_SIZE].ckpt_idx] && rob[seq % ROB_SIZE].cycle <= r.cycle) begin
          entry.trimmed++;
        end
      end
    end
    if (restart_open && restart_judged && restart_earliest(now) <= r.cycle) begin
      restart_judged = 1'b0;
      note_restart($sformatf("redirect in cycle %0d may meet the first group of the last recovery", r.cycle));
    end
    if (!restart_open) begin
      chain_count = 0;
      restart_head = log_head;
      restart_judged = !resync;
      if (resync) begin
        note_restart($sformatf("redirect in cycle %0d before the stream restarted", r.cycle));
      end
      guess_hidden_group(r.cycle);
      restart_open = 1'b1;
    end
    if (chain_count >= CHAIN_MAX) begin
      restart_judged = 1'b0;
      return;
    end
    chain[chain_count] = entry;
    chain_count++;
  endfunction

  function automatic void note_restart(string message);
    if (trace) begin
      $display("trace %0d: restart not judged: %s", now, message);
    end
  endfunction

  // Judge the first dispatch after a recovery
  function automatic void restart_dispatch(int lanes, int group_send);
    longint taken;
    longint rename_cycle;
    longint cycle;
    longint earliest;
    bit match;
    bit single;
    bit stall;
    string cycles;
    if (!restart_open || lanes == 0 || now < chain[chain_count - 1].cycle + 2) begin
      return;
    end
    restart_open = 1'b0;
    restart_closed_cycle = now;
    if (!restart_judged) begin
      restart_unjudged++;
      return;
    end
    taken = group_send >= 0 ? send_cycle[group_send] : -1;
    rename_cycle = now - 2;
    match = 1'b0;
    single = 1'b1;
    earliest = -1;
    cycles = "";
    for (int g = 0; g < guess_count; g++) begin
      cycle = hold_low_cycle(g, now) + 1;
      if (taken >= 0 && taken + RESTART_FRONT_END > cycle) begin
        cycle = taken + RESTART_FRONT_END;
      end
      single = single && (earliest < 0 || cycle == earliest);
      if (earliest < 0 || cycle < earliest) begin
        earliest = cycle;
      end
      match = match | (cycle == rename_cycle);
      cycles = {cycles, $sformatf(" %0d", cycle + 2)};
    end

    // A stall that the bench can see excuses a late restart
    stall = held_at(earliest, lanes);
    if (trace) begin
      $display("trace %0d: restart after %0d redirects from cycle %0d, dispatch expected in cycle%s",
               now, chain_count, chain[0].cycle, cycles);
      for (int i = 0; i < chain_count; i++) begin
        $display("trace %0d: redirect %0d in cycle %0d kind %0d squashes %0d trims %0d, head %0d", now, i,
                 chain[i].cycle, chain[i].kind, chain[i].squashed, chain[i].trimmed, restart_head);
      end
      for (int g = 0; g < guess_count; g++) begin
        $display("trace %0d: guess %0d of %0d entries, destinations %b", now, g, guess_size[g], guess_dest[g][W-1:0]);
      end
    end
    if (match) begin
      if (single) begin
        restart_exact++;
      end else begin
        restart_choice++;
      end
    end else if (stall && rename_cycle > earliest) begin
      restart_stalled++;
    end else begin
      fail($sformatf("first dispatch after the redirect of cycle %0d in cycle %0d, expected in cycle%s (group taken in cycle %0d)",
                     chain[chain_count - 1].cycle, now, cycles, taken));
    end
  endfunction


  // Through an empty block
  // A group that fetch hands to an empty front end, with nothing in rename or recovery to hold it,
  // reaches dispatch in a fixed number of cycles.
  localparam int EMPTY_LATENCY = RESTART_FRONT_END + 2;

  longint empty_exact = 0;
  longint empty_stalled = 0;
  longint restart_closed_cycle = -1000;
  longint ready_low_cycle = -1000;


  // Judge the cycle of a dispatch that starts a fetch group taken while the block was empty. A memory
  // test start holds the front end with fe_ready low, so a group that meets one is not judged.
  function automatic void empty_dispatch(int lanes, uop_t first, longint quiet_from);
    int send;
    longint taken;
    bit stall;
    if (lanes == 0 || resync || restart_open) begin
      return;
    end
    send = send_of_tag[first.fetch_tag];
    if (send < 0 || send != expect_send || int'(first.slot) != first_valid_slot(send) || expect_k != 0) begin
      return;
    end
    taken = send_cycle[send];
    if (taken <= quiet_from || taken <= restart_closed_cycle || taken <= last_redirect_cycle + 1
        || last_dispatch_cycle > taken + 1 || ready_low_cycle >= taken) begin
      return;
    end
    stall = held_at(taken + RESTART_FRONT_END, lanes);
    if (now == taken + EMPTY_LATENCY) begin
      empty_exact++;
    end else if (stall && now > taken + EMPTY_LATENCY) begin
      empty_stalled++;
    end else begin
      fail($sformatf("group taken at the north port in cycle %0d reached dispatch in cycle %0d, expected cycle %0d",
                     taken, now, taken + EMPTY_LATENCY));
    end
  endfunction

endpackage
