// Instruction queue
module hy_iq
  import hy_pkg::*;
  import hy_frontend_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     squash,
  input  logic                     group_valid,
  input  logic [FE_GROUP_BITS-1:0] group,
  output logic                     group_written,
  output logic                     queue_room,
  input  logic                     advance,
  input  logic                     bist_active,
  output iq_entry_t                lane [W],
  output logic [W-1:0]             lane_valid,
  output logic                     empty
);

  // Pointers, and the occupancy as a register of its own
  logic [IQ_PTR_BITS-1:0]   write_ptr;
  logic [IQ_DEPTH-1:0]      read_select;
  logic [IQ_PTR_BITS-1:0]   data_ptr;
  logic [IQ_COUNT_BITS-1:0] occupancy;
  logic                     group_bit;

  // Slots of the group in IN
  fe_slot_t               slot [FETCH_SLOTS];
  logic [FETCH_SLOTS-1:0] slot_valid;
  form_e                  slot_form [FETCH_SLOTS];
  logic [2:0]             slot_count [FETCH_SLOTS];
  iq_entry_t              slot_entry [FETCH_SLOTS];
  logic [SLOT_BITS:0]     slot_rank [FETCH_SLOTS];
  logic [SLOT_BITS:0]     write_count;

  for (genvar s = 0; s < FETCH_SLOTS; s++) begin : g_slot
    assign slot[s] = group[s*FE_SLOT_BITS +: FE_SLOT_BITS];
    assign slot_valid[s] = slot[s].valid;

    hy_predecode u_predecode (
      .instr(slot[s].instr[31:10]),
      .rd(slot[s].instr[4:0]),
      .fault(slot[s].fault),
      .form(slot_form[s]),
      .count(slot_count[s])
    );

    assign slot_entry[s].meta = slot[s].meta;
    assign slot_entry[s].fault = slot[s].fault;
    assign slot_entry[s].taken = slot[s].taken;
    assign slot_entry[s].instr = slot[s].instr;
    assign slot_entry[s].slot = SLOT_BITS'(s);
    assign slot_entry[s].fetch_tag = group[FE_TAG_LSB +: FE_TAG_BITS];
    assign slot_entry[s].group = group_bit;
    assign slot_entry[s].form = slot_form[s];
    assign slot_entry[s].count = slot_count[s];
  end

  // Rank each valid slot among the valid slots before it, in log depth
  localparam int SLOT_LEVELS = $clog2(FETCH_SLOTS);

  logic [SLOT_BITS:0] slot_sum [SLOT_LEVELS+1][FETCH_SLOTS];

  always_comb begin
    for (int s = 0; s < FETCH_SLOTS; s++)
      slot_sum[0][s] = {{SLOT_BITS{1'b0}}, slot_valid[s]};
    for (int d = 0; d < SLOT_LEVELS; d++)
      for (int s = 0; s < FETCH_SLOTS; s++)
        slot_sum[d+1][s] = (s >= (1 << d)) ? slot_sum[d][s] + slot_sum[d][s - (1 << d)] : slot_sum[d][s];
    slot_rank[0] = '0;
    for (int s = 1; s < FETCH_SLOTS; s++)
      slot_rank[s] = slot_sum[SLOT_LEVELS][s-1];
    write_count = slot_sum[SLOT_LEVELS][FETCH_SLOTS-1];
  end

  // Write the group in IN while the queue has room for any group
  assign group_written = group_valid && (occupancy <= IQ_COUNT_BITS'(IQ_READY_LIMIT));

  // Row of the first position at or after a pointer that lies in a bank
  function automatic logic [1:0] row_after(input logic [IQ_PTR_BITS-1:0] pointer, input int bank);
    logic wrapped;
    wrapped = (bank < int'(pointer[SLOT_BITS-1:0]));
    return pointer[IQ_PTR_BITS-1:SLOT_BITS] + {1'b0, wrapped};
  endfunction

  // Write the valid slots in order from the write pointer
  iq_entry_t entry [IQ_BANKS][IQ_ROWS];

  for (genvar b = 0; b < IQ_BANKS; b++) begin : g_bank
    logic [SLOT_BITS-1:0] offset;
    logic                 bank_write;
    logic [1:0]           write_row;
    iq_entry_t            write_data;

    assign offset = SLOT_BITS'(b) - write_ptr[SLOT_BITS-1:0];
    assign bank_write = group_written && ({1'b0, offset} < write_count);
    assign write_row = row_after(write_ptr[IQ_PTR_BITS-1:0], b);

    always_comb begin
      write_data = '0;
      for (int s = 0; s < FETCH_SLOTS; s++)
        if (slot_valid[s] && (slot_rank[s][SLOT_BITS-1:0] == offset))
          write_data = write_data | slot_entry[s];
    end

    for (genvar r = 0; r < IQ_ROWS; r++) begin : g_row
      logic      entry_clk;
      iq_entry_t entry_q;

      hy_clock_gate u_entry_gate (
        .clk(clk),
        .enable(bank_write && (write_row == 2'(r))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_data;
      end

      assign entry[b][r] = entry_q;
    end
  end

  // Read up to W positions through the rotator
  logic      read_enable;
  iq_entry_t bank_out [IQ_BANKS];
  iq_entry_t read_lane [W];

  assign read_enable = advance && !bist_active;

  for (genvar b = 0; b < IQ_BANKS; b++) begin : g_read_bank
    assign bank_out[b] = entry[b][row_after(data_ptr, b)];
  end

  for (genvar l = 0; l < W; l++) begin : g_read_lane
    assign read_lane[l] = bank_out[data_ptr[SLOT_BITS-1:0] + SLOT_BITS'(l)];
  end

  // Counts of the positions from the read pointer, through a one-hot pointer
  logic [2:0] entry_count [IQ_DEPTH];
  logic [2:0] queued_count [2*W];

  for (genvar p = 0; p < IQ_DEPTH; p++) begin : g_position
    assign entry_count[p] = entry[p % IQ_BANKS][(p / IQ_BANKS) % IQ_ROWS].count;
  end

  always_comb begin
    for (int e = 0; e < 2 * W; e++) begin
      queued_count[e] = '0;
      for (int p = 0; p < IQ_DEPTH; p++)
        queued_count[e] = queued_count[e] | ({3{read_select[p]}} & entry_count[(p + e) % IQ_DEPTH]);
    end
  end

  // The take loop reads its counts from a window of W registers instead of the queue. A lane that
  // the group in IN filled last cycle holds zero there and takes its count from that group's slots.
  logic [2:0]             window_q [W];
  logic [FETCH_SLOTS-1:0] window_slot_q [W];
  logic [2:0]             slot_count_q [FETCH_SLOTS];
  logic [2:0]             lane_count [W];

  always_comb begin
    for (int l = 0; l < W; l++) begin
      lane_count[l] = window_q[l];
      for (int s = 0; s < FETCH_SLOTS; s++)
        lane_count[l] = lane_count[l] | ({3{window_slot_q[l][s]}} & slot_count_q[s]);
    end
  end

  assert property (@(posedge clk) disable iff (rst) (occupancy > 0) |-> (lane_count[0] == queued_count[0]));
  assert property (@(posedge clk) disable iff (rst) (occupancy >= IQ_COUNT_BITS'(W)) |-> (lane_count[W-1] == queued_count[W-1]));

  // Sum the counts of the lanes up to each lane, in log depth
  localparam int LEVELS = $clog2(W);

  logic [W-1:0] present;
  logic [5:0]   lane_sum [LEVELS+1][W];

  // Leave the occupancy out of the sums. Lanes beyond it add stale counts, but only to lanes that are not taken anyway.
  always_comb begin
    for (int l = 0; l < W; l++) begin
      present[l] = (occupancy > IQ_COUNT_BITS'(l));
      lane_sum[0][l] = {3'b0, lane_count[l]};
    end
    for (int d = 0; d < LEVELS; d++)
      for (int l = 0; l < W; l++)
        lane_sum[d+1][l] = (l >= (1 << d)) ? lane_sum[d][l] + lane_sum[d][l - (1 << d)] : lane_sum[d][l];
  end

  // Take instructions while their micro-ops fit in W lanes
  logic [W-1:0] take;
  logic [W-1:0] last_take;

  always_comb begin
    for (int l = 0; l < W; l++)
      take[l] = present[l] && (lane_sum[LEVELS][l] <= 6'(W));
    for (int l = 0; l < W - 1; l++)
      last_take[l] = take[l] && !take[l+1];
    last_take[W-1] = take[W-1];
  end

  // Read register
  logic [W-1:0] read_take;

  assign read_take = read_enable ? take : '0;

  always_ff @(posedge clk) begin
    if (rst || squash)
      lane_valid <= '0;
    else if (advance)
      lane_valid <= read_take;
  end

  for (genvar l = 0; l < W; l++) begin : g_read_register
    logic      lane_clk;
    iq_entry_t lane_q;

    hy_clock_gate u_lane_gate (
      .clk(clk),
      .enable(read_take[l]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= read_lane[l];
    end

    assign lane[l] = lane_q;
  end

  // Add every read size ahead, so that the take mask only selects. The late stall only opens the gate.
  logic [IQ_DEPTH-1:0]    read_select_taken;
  logic [IQ_PTR_BITS-1:0] data_ptr_taken;
  logic                   read_now;
  logic                   pointer_clk;

  always_comb begin
    read_select_taken = '0;
    data_ptr_taken = '0;
    for (int l = 0; l < W; l++) begin
      if (last_take[l]) begin
        read_select_taken = read_select_taken | (read_select << (l + 1)) | (read_select >> (IQ_DEPTH - l - 1));
        data_ptr_taken = data_ptr_taken | (data_ptr + IQ_PTR_BITS'(l + 1));
      end
    end
  end

  assign read_now = read_enable && take[0];

  hy_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(rst || squash || read_now),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst || squash) begin
      read_select <= IQ_DEPTH'(1);
      data_ptr <= '0;
    end else begin
      read_select <= read_select_taken;
      data_ptr <= data_ptr_taken;
    end
  end

  // Write pointer
  logic [SLOT_BITS:0] added;

  assign added = group_written ? write_count : '0;

  always_ff @(posedge clk) begin
    if (rst || squash)
      write_ptr <= '0;
    else
      write_ptr <= write_ptr + IQ_PTR_BITS'(added);
  end

  // Toggle the group bit with each group that writes an entry
  always_ff @(posedge clk) begin
    if (rst)
      group_bit <= 1'b0;
    else if (group_written && (write_count != '0))
      group_bit <= !group_bit;
  end

  // Occupancy after the write and each read size, formed ahead of the take mask
  logic [IQ_COUNT_BITS-1:0] occupancy_added;
  logic [IQ_COUNT_BITS-1:0] occupancy_after [W];
  logic [IQ_COUNT_BITS-1:0] occupancy_taken;
  logic [IQ_COUNT_BITS-1:0] occupancy_next;
  logic                     room_taken;

  assign occupancy_added = occupancy + IQ_COUNT_BITS'(added);

  always_comb begin
    occupancy_taken = '0;
    room_taken = 1'b0;
    for (int l = 0; l < W; l++) begin
      occupancy_after[l] = occupancy - IQ_COUNT_BITS'(l + 1) + IQ_COUNT_BITS'(added);
      if (last_take[l]) begin
        occupancy_taken = occupancy_taken | occupancy_after[l];
        room_taken = room_taken | (occupancy_after[l] <= IQ_COUNT_BITS'(IQ_READY_LIMIT));
      end
    end
  end

  assign occupancy_next = read_now ? occupancy_taken : occupancy_added;

  always_ff @(posedge clk) begin
    if (rst || squash)
      occupancy <= '0;
    else
      occupancy <= occupancy_next;
  end

  // Next window: the queued positions that remain, moved down by the read size
  logic [2:0] remaining [2*W];
  logic [2:0] window_taken [W];
  logic [2:0] window_next [W];

  always_comb begin
    for (int e = 0; e < 2 * W; e++)
      remaining[e] = (occupancy > IQ_COUNT_BITS'(e)) ? ((e < W) ? lane_count[e] : queued_count[e]) : 3'd0;
    for (int l = 0; l < W; l++) begin
      window_taken[l] = '0;
      for (int k = 1; k <= W; k++)
        window_taken[l] = window_taken[l] | ({3{last_take[k-1]}} & remaining[l + k]);
      window_next[l] = read_now ? window_taken[l] : remaining[l];
    end
  end

  // Lanes of the next window that the group in IN fills, for each read size
  logic [IQ_COUNT_BITS-1:0] slot_position [FETCH_SLOTS];
  logic [FETCH_SLOTS-1:0]   slot_taken [W];
  logic [FETCH_SLOTS-1:0]   slot_kept [W];
  logic [FETCH_SLOTS-1:0]   window_slot_next [W];

  always_comb begin
    for (int s = 0; s < FETCH_SLOTS; s++)
      slot_position[s] = occupancy + IQ_COUNT_BITS'(slot_rank[s]);
    for (int l = 0; l < W; l++) begin
      slot_taken[l] = '0;
      for (int s = 0; s < FETCH_SLOTS; s++) begin
        slot_kept[l][s] = group_written && slot_valid[s] && (slot_position[s] == IQ_COUNT_BITS'(l));
        for (int k = 1; k <= W; k++)
          slot_taken[l][s] = slot_taken[l][s] | (last_take[k-1] && group_written && slot_valid[s] && (slot_position[s] == IQ_COUNT_BITS'(l + k)));
      end
      window_slot_next[l] = read_now ? slot_taken[l] : slot_kept[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < W; l++) begin
      window_q[l] <= window_next[l];
      window_slot_q[l] <= window_slot_next[l];
    end
  end

  // Slot counts of the group being written
  logic slot_count_clk;

  hy_clock_gate u_slot_count_gate (
    .clk(clk),
    .enable(group_written),
    .test_enable(scan_en),
    .gated_clk(slot_count_clk)
  );

  always_ff @(posedge slot_count_clk) begin
    slot_count_q <= slot_count;
  end

  // The pointers and the occupancy describe one queue
  assert property (@(posedge clk) disable iff (rst) (data_ptr + IQ_PTR_BITS'(occupancy)) == write_ptr);
  assert property (@(posedge clk) disable iff (rst) read_select == (IQ_DEPTH'(1) << data_ptr));
  assert property (@(posedge clk) disable iff (rst) occupancy <= IQ_COUNT_BITS'(IQ_DEPTH));

  // Room for a whole group in the next cycle
  assign queue_room = squash || (read_now ? room_taken : (occupancy_added <= IQ_COUNT_BITS'(IQ_READY_LIMIT)));
  assign empty = (occupancy == '0);

endmodule
