// Checkpoint control
module hy_checkpoint
  import hy_pkg::*, hy_recovery_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // East edge, for the macro address
  input  logic                                    rdr_valid,
  input  logic                                    rdr_kind,
  input  logic [CKPT_IDX_BITS-1:0]                rdr_index,

  // Redirect stages
  input  logic                                    redirect,
  output logic [SEQ_BITS-1:0]                     lookup_pointer,
  input  logic                                    apply_valid,
  input  logic                                    apply_kind,
  input  logic [CKPT_IDX_BITS-1:0]                apply_index,
  input  logic [SEQ_BITS-1:0]                     apply_seq,
  input  logic [LOG_PTR_BITS-1:0]                 apply_head,

  // Log head and tail, and the group in OUT
  input  logic [SEQ_BITS-1:0]                     head_seq,
  input  logic [SEQ_BITS-1:0]                     tail_seq,
  input  logic                                    tail_moved,
  input  logic [LOG_PTR_BITS-1:0]                 out_base_pos,
  input  logic [SEQ_BITS-1:0]                     out_base_seq,

  // Allocation
  input  logic                                    rn_present,
  input  logic                                    ckpt_take,
  output logic                                    ckpt_avail,
  output logic [CKPT_IDX_BITS-1:0]                ckpt_next,

  // Snapshot write from OUT
  input  logic                                    ckpt_wr_valid,
  input  logic [CKPT_IDX_BITS-1:0]                ckpt_wr_idx,
  input  logic [MAP_BITS-1:0]                     ckpt_wr_map,
  input  logic [LOG_PTR_BITS-1:0]                 ckpt_wr_ptr,

  // Restore
  output logic                                    restore_valid,
  output logic [MAP_BITS-1:0]                     restore_map,
  output logic [LOG_PTR_BITS-1:0]                 restore_head,

  // State for hold and idle
  output logic                                    checkpoint_busy,
  output logic                                    checkpoint_empty,

  // Checkpoint macros
  output logic [CKPT_MACROS-1:0]                  ckpt_ce,
  output logic [CKPT_MACROS-1:0]                  ckpt_we,
  output logic [CKPT_MACROS-1:0][ROW_BITS-1:0]    ckpt_addr,
  output logic [CKPT_MACROS-1:0][MACRO_WIDTH-1:0] ckpt_wdata,
  input  logic [CKPT_MACROS-1:0][MACRO_WIDTH-1:0] ckpt_rdata
);

  logic [CKPT_IDX_BITS-1:0]               ring_head_q;
  logic [CKPT_IDX_BITS-1:0]               ring_tail_q;
  logic [RING_BITS-1:0]                   live_q;
  logic [1:0]                             pending_q;
  logic                                   avail_q;
  logic                                   trim_q;
  logic [SEQ_BITS-1:0]                    trim_seq_q;
  logic                                   trim_load_q;
  logic                                   take_q;
  logic [CKPT_IDX_BITS-1:0]               take_index_q;
  logic                                   ring_enable;
  logic                                   ring_clk;

  logic [CKPT_IDX_BITS-1:0]               read_index_q;
  logic [CKPT_COUNT-1:0]                  read_select_q;
  logic [CKPT_COUNT-1:0]                  read_select_next;
  logic                                   probe_q;
  logic                                   probe_data_q;
  logic [SEQ_BITS-1:0]                    probe_pointer_q;
  logic [CKPT_IDX_BITS-1:0]               probe_data_index_q;
  logic                                   probe_valid_q;
  logic                                   probe_hit_q;
  logic [CKPT_IDX_BITS-1:0]               probe_index_q;
  logic                                   probe_enable;
  logic                                   probe_clk;

  logic [CKPT_IDX_BITS-1:0]               macro_addr_q;
  logic                                   macro_ce_q;
  logic                                   macro_we_q;
  logic                                   read_pending_q;
  logic                                   restore_valid_q;
  logic                                   port_enable;
  logic                                   port_clk;

  logic [CKPT_COUNT-1:0][SEQ_BITS-1:0]    pointer_q;
  logic [CKPT_COUNT-1:0]                  pointer_clk;
  logic [CKPT_COUNT-1:0]                  pointer_write;
  logic [SEQ_BITS-1:0]                    write_pointer;
  logic [LOG_PTR_BITS-1:0]                write_offset;
  logic [ENTER_BITS-1:0]                  write_step;
  logic [CKPT_COUNT-1:0]                  committed_q;
  logic [CKPT_COUNT-1:0]                  committed_next;
  logic                                   committed_clk;

  logic [MAP_BITS-1:0]                    restore_q;
  logic                                   restore_clk;
  logic [CKPT_MACROS*MACRO_WIDTH-1:0]     write_row;
  logic [CKPT_MACROS*MACRO_WIDTH-1:0]     read_row;

  logic                                   take_ok;
  logic [CKPT_IDX_BITS-1:0]               youngest;
  logic [SEQ_BITS-1:0]                    read_pointer;
  logic [SEQ_BITS-1:0]                    probe_age;
  logic                                   oldest_written;
  logic                                   release_oldest;
  logic                                   trim_act;
  logic                                   release_youngest;
  logic [RING_BITS-1:0]                   named_live;
  logic [CKPT_IDX_BITS-1:0]               ring_head_next;
  logic [CKPT_IDX_BITS-1:0]               ring_head_kept;
  logic [CKPT_IDX_BITS-1:0]               ring_tail_next;
  logic [RING_BITS-1:0]                   live_next;
  logic [RING_BITS-1:0]                   live_kept;
  logic                                   avail_next;
  logic [1:0]                             pending_next;
  logic [1:0]                             pending_kept;
  logic                                   trim_next;
  logic [CKPT_IDX_BITS-1:0]               read_index_next;
  logic                                   probe_next;

  // Accept a take outside the squash cycle
  assign take_ok = ckpt_take && avail_q && !redirect;

  // Read one pointer per cycle
  // The index register serves the redirect lookup in the squash cycle and the trim otherwise. A one-hot
  // copy of it drives the 64-way read, to keep the select fan-out off the probe compare.
  always_comb begin
    read_pointer = '0;
    for (int entry = 0; entry < CKPT_COUNT; entry++) begin
      read_pointer = read_pointer | (pointer_q[entry] & {SEQ_BITS{read_select_q[entry]}});
    end
  end

  assign lookup_pointer = read_pointer;
  assign youngest = ring_head_q - 1'b1;

  // Release the oldest once the tail has passed its pointer
  assign oldest_written = live_q > RING_BITS'(pending_q);
  assign release_oldest = (live_q != '0) && oldest_written && committed_q[ring_tail_q];

  // Trim the youngest while its pointer lies after the new head
  // A probe reads one pointer, compares it in the next cycle and acts on it in the one after, while
  // the probes after it follow one per cycle. The compare has a cycle of its own because the 64-way
  // read and a subtraction don't fit one.
  assign probe_age = probe_pointer_q - trim_seq_q;
  assign trim_act = trim_q && probe_valid_q && !redirect && !apply_valid;
  assign release_youngest = trim_act && probe_hit_q && (live_q != '0) && probe_index_q == youngest
                            && !(release_oldest && live_q == RING_BITS'(1));

  // Update the ring
  assign named_live = RING_BITS'(CKPT_IDX_BITS'(apply_index - ring_tail_q)) + 1'b1;

  always_comb begin
    ring_head_next = ring_head_q;
    ring_tail_next = ring_tail_q + CKPT_IDX_BITS'(release_oldest);
    live_next = live_q - RING_BITS'(release_oldest);
    pending_next = pending_q;
    trim_next = trim_q;
    if (apply_valid && apply_kind == RDR_CHECKPOINT) begin
      ring_head_next = apply_index + 1'b1;
      live_next = named_live - RING_BITS'(release_oldest);
      pending_next = 2'd0;
      trim_next = 1'b0;
    end else if (apply_valid) begin
      ring_head_next = ring_head_q - CKPT_IDX_BITS'(pending_q);
      live_next = live_q - RING_BITS'(pending_q) - RING_BITS'(release_oldest);
      pending_next = 2'd0;
      trim_next = 1'b1;
    end else begin
      ring_head_next = take_ok ? ring_head_kept + 1'b1 : ring_head_kept;
      live_next = take_ok ? live_kept + 1'b1 : live_kept;
      pending_next = take_ok ? pending_kept + 1'b1 : pending_kept;
      trim_next = trim_q && !(trim_act && !release_youngest);
    end
  end

  // Form the ring without a take, and let the late take only choose
  assign ring_head_kept = ring_head_q - CKPT_IDX_BITS'(release_youngest);
  assign live_kept = live_q - RING_BITS'(release_oldest) - RING_BITS'(release_youngest);
  assign pending_kept = pending_q - 2'(macro_we_q);

  // Find the full ring from compares on the registers, so the releases and the take only select
  // A release always leaves room, and a take fills the ring only from 63 live.
  always_comb begin
    if (apply_valid && apply_kind == RDR_CHECKPOINT) begin
      avail_next = release_oldest || named_live != RING_SIZE;
    end else if (apply_valid) begin
      avail_next = release_oldest || live_q - RING_BITS'(pending_q) != RING_SIZE;
    end else begin
      avail_next = release_oldest || release_youngest
                   || !(live_q == RING_SIZE || (take_ok && live_q == RING_SIZE - 1'b1));
    end
  end

  // Clock the ring while a group is in RD, a superset of a take
  assign ring_enable = rst | rn_present | take_q | macro_we_q | release_oldest | apply_valid | trim_q | trim_load_q;

  hy_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_enable),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_head_q <= '0;
      ring_tail_q <= '0;
      live_q <= '0;
      pending_q <= 2'd0;
      avail_q <= 1'b1;
      trim_q <= 1'b0;
      trim_load_q <= 1'b0;
      take_q <= 1'b0;
    end else begin
      ring_head_q <= ring_head_next;
      ring_tail_q <= ring_tail_next;
      live_q <= live_next;
      pending_q <= pending_next;
      avail_q <= avail_next;
      trim_q <= trim_next;
      trim_load_q <= apply_valid;
      take_q <= take_ok;
    end
  end

  // Load the trim limit from the head register in the cycle after a redirect is applied
  // The first compare of a trim comes two cycles after the apply, so the head register serves in time
  // and apply_seq stays off this register.
  always_ff @(posedge ring_clk) begin
    take_index_q <= ring_head_q;
    if (trim_load_q) begin
      trim_seq_q <= head_seq;
    end
  end

  assign ckpt_avail = avail_q;
  assign ckpt_next = ring_head_q;

  // Choose the next pointer read
  always_comb begin
    read_index_next = read_index_q;
    probe_next = 1'b0;
    if (rdr_valid) begin
      read_index_next = rdr_index;
    end else if (apply_valid && apply_kind != RDR_CHECKPOINT) begin
      read_index_next = ring_head_q - CKPT_IDX_BITS'(pending_q) - 1'b1;
      probe_next = 1'b1;
    end else if (probe_q && trim_next && !apply_valid) begin
      read_index_next = read_index_q - 1'b1;
      probe_next = 1'b1;
    end
  end

  assign probe_enable = rst | rdr_valid | apply_valid | probe_q | probe_data_q | probe_valid_q;

  hy_clock_gate u_probe_gate (
    .clk(clk),
    .enable(probe_enable),
    .test_enable(scan_en),
    .gated_clk(probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (rst) begin
      probe_q <= 1'b0;
      probe_data_q <= 1'b0;
      probe_valid_q <= 1'b0;
    end else begin
      probe_q <= probe_next;
      probe_data_q <= probe_q && !redirect && !apply_valid;
      probe_valid_q <= probe_data_q && !redirect && !apply_valid;
    end
  end

  always_comb begin
    read_select_next = '0;
    read_select_next[read_index_next] = 1'b1;
  end

  always_ff @(posedge probe_clk) begin
    if (rst) begin
      read_index_q <= '0;
      read_select_q <= CKPT_COUNT'(1);
    end else begin
      read_index_q <= read_index_next;
      read_select_q <= read_select_next;
    end
  end

  always_ff @(posedge probe_clk) begin
    probe_pointer_q <= read_pointer;
    probe_data_index_q <= read_index_q;
    probe_hit_q <= !probe_age[SEQ_BITS-1] && probe_age != '0;
    probe_index_q <= probe_data_index_q;
  end

  // Macro inputs
  // The read address is loaded straight from the east port, so the macros see it in cycle 1.
  // A write due in the cycle after a redirect or in its squash cycle belongs to a squashed group.
  assign port_enable = rst | rdr_valid | take_q | macro_ce_q | read_pending_q | restore_valid_q;

  hy_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      macro_ce_q <= 1'b0;
      macro_we_q <= 1'b0;
      read_pending_q <= 1'b0;
      restore_valid_q <= 1'b0;
    end else begin
      if (rdr_valid && rdr_kind == RDR_CHECKPOINT) begin
        macro_ce_q <= 1'b1;
        macro_we_q <= 1'b0;
      end else begin
        macro_ce_q <= take_q && !rdr_valid && !redirect;
        macro_we_q <= take_q && !rdr_valid && !redirect;
      end
      read_pending_q <= macro_ce_q && !macro_we_q;
      restore_valid_q <= read_pending_q;
    end
  end

  always_ff @(posedge port_clk) begin
    if (rdr_valid && rdr_kind == RDR_CHECKPOINT) begin
      macro_addr_q <= rdr_index;
    end else if (take_q) begin
      macro_addr_q <= take_index_q;
    end
  end

  // Snapshot row
  assign write_row = {ROW_SPARE_BITS'(0), ckpt_wr_ptr, ckpt_wr_map};

  always_comb begin
    for (int macro = 0; macro < CKPT_MACROS; macro++) begin
      ckpt_ce[macro] = macro_ce_q;
      ckpt_we[macro] = macro_we_q;
      ckpt_addr[macro] = macro_addr_q;
      ckpt_wdata[macro] = write_row[MACRO_WIDTH*macro +: MACRO_WIDTH];
      read_row[MACRO_WIDTH*macro +: MACRO_WIDTH] = ckpt_rdata[macro];
    end
  end

  // Pointer array
  // Each entry holds the sequence number of the log position just after its branch.
  // The offset lies in 1 to W and LOG_DEPTH is a multiple of 64, so the low bits that hold W give it across the wrap.
  assign write_offset = position_minus(ckpt_wr_ptr, COUNT_BITS'(out_base_pos));
  assign write_step = ckpt_wr_ptr[ENTER_BITS-1:0] - out_base_pos[ENTER_BITS-1:0];
  assign write_pointer = out_base_seq + SEQ_BITS'(write_step);

  for (genvar entry = 0; entry < CKPT_COUNT; entry++) begin : g_pointer
    logic [SEQ_BITS-1:0] value_q;
    logic [SEQ_BITS-1:0] age;

    assign pointer_write[entry] = macro_we_q && macro_addr_q == CKPT_IDX_BITS'(entry);

    hy_clock_gate u_gate (
      .clk(clk),
      .enable(pointer_write[entry]),
      .test_enable(scan_en),
      .gated_clk(pointer_clk[entry])
    );

    always_ff @(posedge pointer_clk[entry]) begin
      value_q <= write_pointer;
    end

    assign pointer_q[entry] = value_q;

    // Mark the entry once the tail reaches its pointer
    // The mark is sticky, so an entry that waits behind older releases stays marked.
    assign age = tail_seq - value_q;
    assign committed_next[entry] = !pointer_write[entry] && (committed_q[entry] || !age[SEQ_BITS-1]);
  end

  hy_clock_gate u_committed_gate (
    .clk(clk),
    .enable(tail_moved | macro_we_q),
    .test_enable(scan_en),
    .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed_q <= committed_next;
  end

  // Restore register
  hy_clock_gate u_restore_gate (
    .clk(clk),
    .enable(read_pending_q),
    .test_enable(scan_en),
    .gated_clk(restore_clk)
  );

  always_ff @(posedge restore_clk) begin
    restore_q <= read_row[MAP_BITS-1:0];
  end

  assign restore_valid = restore_valid_q;
  assign restore_map = restore_q;
  assign restore_head = read_row[MAP_BITS +: LOG_PTR_BITS];
  assign checkpoint_busy = read_pending_q | restore_valid_q | trim_q;
  assign checkpoint_empty = live_q == '0;

  // Restore bound
  // A redirect presented in reset is dropped, so the check starts from one taken out of reset.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rdr_valid && rdr_kind == RDR_CHECKPOINT && !rst, 3) && $past(!rst, 2) && $past(!rst, 1)
    |-> restore_valid);

  // Writes and redirects that OUT and the core present
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ckpt_wr_valid == macro_we_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ckpt_wr_valid |-> ckpt_wr_idx == macro_addr_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ckpt_wr_valid |-> write_offset != '0 && write_offset <= LOG_PTR_BITS'(W));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ckpt_take |-> avail_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    apply_valid && apply_kind == RDR_CHECKPOINT |-> named_live <= live_q - RING_BITS'(pending_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    apply_valid && apply_kind == RDR_CHECKPOINT |-> read_pending_q && read_row[MAP_BITS +: LOG_PTR_BITS] == apply_head);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_pending_q |-> read_row[CKPT_BITS +: ROW_SPARE_BITS] == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) live_q <= RING_SIZE && RING_BITS'(pending_q) <= live_q);

  // Shortcuts that timing takes
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ckpt_wr_valid |-> SEQ_BITS'(write_step) == SEQ_BITS'(write_offset));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_select_q == CKPT_COUNT'(1) << read_index_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ckpt_take |-> rn_present);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) avail_next == (live_next != RING_SIZE));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) avail_q == (live_q != RING_SIZE));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) probe_valid_q && trim_q |-> !trim_load_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) apply_valid |=> head_seq == $past(apply_seq));

endmodule
