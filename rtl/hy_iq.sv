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

  // Pointers, and the occupancy as a register of its own. The occupancy is kept as a thermometer code (bit t
  // set while at most t positions are filled), so that every test of it is a single register bit.
  logic [IQ_PTR_BITS-1:0]   write_ptr;
  logic [IQ_DEPTH-1:0]      read_select;
  logic [IQ_PTR_BITS-1:0]   data_ptr;
  logic [IQ_DEPTH-1:0]      occupancy_le;
  logic [IQ_COUNT_BITS-1:0] occupancy;
  logic                     group_bit;

  // Occupancy test for any bound, with the bounds outside the register constant
  function automatic logic at_most(input logic [IQ_DEPTH-1:0] le, input int bound);
    if (bound < 0)
      return 1'b0;
    if (bound >= IQ_DEPTH)
      return 1'b1;
    return le[bound];
  endfunction

  // Binary occupancy for the checks
  always_comb begin
    occupancy = '0;
    for (int t = 0; t < IQ_DEPTH; t++)
      occupancy = occupancy + IQ_COUNT_BITS'(!occupancy_le[t]);
  end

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

  localparam int SLOT_LEVELS = $clog2(FETCH_SLOTS);
  localparam int HALF = FETCH_SLOTS / 2;

  // Add two thermometer codes, bit k set for a sum of at least k
  function automatic logic [FETCH_SLOTS:0] add_slot_counts(input logic [FETCH_SLOTS:0] a, input logic [FETCH_SLOTS:0] b);
    logic [FETCH_SLOTS:0] sum;
    sum = '0;
    for (int k = 0; k <= FETCH_SLOTS; k++)
      for (int i = 0; i <= k; i++)
        sum[k] = sum[k] | (a[i] & b[k-i]);
    return sum;
  endfunction

  function automatic logic [W+1:0] add_lane_sums(input logic [W+1:0] a, input logic [W+1:0] b);
    logic [W+1:0] sum;
    sum = '0;
    for (int k = 0; k <= W + 1; k++)
      for (int i = 0; i <= k; i++)
        sum[k] = sum[k] | (a[i] & b[k-i]);
    return sum;
  endfunction

  // Count the valid slots up to each slot as thermometer codes, for the room and window logic
  logic [FETCH_SLOTS:0]   slot_upto [SLOT_LEVELS+1][FETCH_SLOTS];
  logic [FETCH_SLOTS+1:0] written_at_least;
  logic [HALF:0]          lower_at_least;
  logic [HALF:0]          upper_at_least;
  logic [FETCH_SLOTS-1:0] rank_is [FETCH_SLOTS];

  always_comb begin
    for (int s = 0; s < FETCH_SLOTS; s++)
      slot_upto[0][s] = (FETCH_SLOTS + 1)'({slot_valid[s], 1'b1});
    for (int d = 0; d < SLOT_LEVELS; d++)
      for (int s = 0; s < FETCH_SLOTS; s++)
        slot_upto[d+1][s] = (s >= (1 << d)) ? add_slot_counts(slot_upto[d][s], slot_upto[d][s - (1 << d)]) : slot_upto[d][s];
    written_at_least = {1'b0, slot_upto[SLOT_LEVELS][FETCH_SLOTS-1]};

    // Counts of the lower and upper half of the group, for the room test
    lower_at_least = slot_upto[SLOT_LEVELS-1][HALF-1][HALF:0];
    upper_at_least = slot_upto[SLOT_LEVELS-1][FETCH_SLOTS-1][HALF:0];
    for (int s = 0; s < FETCH_SLOTS; s++)
      for (int v = 0; v < FETCH_SLOTS; v++)
        rank_is[s][v] = (s == 0) ? (v == 0) : (slot_upto[SLOT_LEVELS][s-1][v] && !slot_upto[SLOT_LEVELS][s-1][v+1]);
  end

  // Rank each valid slot among the valid slots before it, in log depth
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

  // The thermometer counts agree with the binary ones
  for (genvar s = 0; s < FETCH_SLOTS; s++) begin : g_rank_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) group_valid |-> rank_is[s] == (FETCH_SLOTS'(1) << slot_rank[s]));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) group_valid |-> written_at_least[write_count] && !written_at_least[write_count + 1]);

  // Write the group in IN while the queue has room for any group
  assign group_written = group_valid && occupancy_le[IQ_READY_LIMIT];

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

    // Pick the slot whose rank is the bank's offset, by the one-hot ranks
    logic [FETCH_SLOTS-1:0] slot_here;

    always_comb begin
      write_data = '0;
      for (int s = 0; s < FETCH_SLOTS; s++) begin
        slot_here[s] = slot_valid[s] && rank_is[s][offset];
        write_data = write_data | ({$bits(iq_entry_t){slot_here[s]}} & slot_entry[s]);
      end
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

  // Micro-op count as a thermometer code up to W + 1, bit k set for a count of at least k
  function automatic logic [W+1:1] count_code(input logic [2:0] count);
    logic [W+1:1] code;
    for (int k = 1; k <= W + 1; k++)
      code[k] = (int'(count) >= k);
    return code;
  endfunction

  // The take loop reads its counts from a window of W registers instead of the queue. A lane that
  // the group in IN filled last cycle holds zero there and takes its count from that group's slots.
  // Both hold thermometer codes, so that the take mask needs no compare.
  logic [W+1:1]           window_q [W];
  logic [FETCH_SLOTS-1:0] window_slot_q [W];
  logic [W+1:1]           slot_count_q [FETCH_SLOTS];
  logic [W+1:1]           lane_count [W];

  always_comb begin
    for (int l = 0; l < W; l++) begin
      lane_count[l] = window_q[l];
      for (int s = 0; s < FETCH_SLOTS; s++)
        lane_count[l] = lane_count[l] | ({(W + 1){window_slot_q[l][s]}} & slot_count_q[s]);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (occupancy > 0) |-> (lane_count[0] == count_code(queued_count[0])));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (occupancy >= IQ_COUNT_BITS'(W)) |-> (lane_count[W-1] == count_code(queued_count[W-1])));

  // Sum the counts of the lanes up to each lane, in log depth. The sums are thermometer codes that stop at
  // W + 1 (bit k set for a sum of k or more), which map to AND-OR gates instead of adders.
  localparam int LEVELS = $clog2(W);

  logic [W-1:0] present;
  logic [W+1:0] lane_sum [LEVELS+1][W];

  // Leave the occupancy out of the sums. Lanes beyond it add stale counts, but only to lanes that are not taken anyway.
  always_comb begin
    for (int l = 0; l < W; l++) begin
      present[l] = !occupancy_le[l];
      lane_sum[0][l] = {lane_count[l], 1'b1};
    end
    for (int d = 0; d < LEVELS; d++)
      for (int l = 0; l < W; l++)
        lane_sum[d+1][l] = (l >= (1 << d)) ? add_lane_sums(lane_sum[d][l], lane_sum[d][l - (1 << d)]) : lane_sum[d][l];
  end

  // Take instructions while their micro-ops fit in W lanes
  logic [W-1:0] take;
  logic [W-1:0] last_take;

  always_comb begin
    for (int l = 0; l < W; l++)
      take[l] = present[l] && !lane_sum[LEVELS][l][W+1];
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

  // Occupancy after the write and each read size, formed before the take mask and the stall select it
  logic [IQ_DEPTH-1:0] occupancy_after [W+1];
  logic [IQ_DEPTH-1:0] occupancy_taken;
  logic [IQ_DEPTH-1:0] occupancy_read;
  logic [IQ_DEPTH-1:0] occupancy_next;

  always_comb begin
    for (int n = 0; n <= W; n++)
      for (int t = 0; t < IQ_DEPTH; t++) begin
        occupancy_after[n][t] = 1'b1;
        for (int a = 0; a <= FETCH_SLOTS; a++)
          occupancy_after[n][t] = occupancy_after[n][t] & (!written_at_least[a] || at_most(occupancy_le, t - a + n));
        occupancy_after[n][t] = group_written ? occupancy_after[n][t] : at_most(occupancy_le, t + n);
      end
    occupancy_taken = '0;
    for (int n = 1; n <= W; n++)
      occupancy_taken = occupancy_taken | ({IQ_DEPTH{last_take[n-1]}} & occupancy_after[n]);
  end

  // Select with the late advance last, after the take mask
  assign occupancy_read = (!bist_active && take[0]) ? occupancy_taken : occupancy_after[0];
  assign occupancy_next = advance ? occupancy_read : occupancy_after[0];

  // Room for a whole group after each read size, formed again from the two half counts of the group. This skips
  // the last level of the count, which is the longest path to fe_ready.
  logic [W:0] room_after;
  logic       room_taken;
  logic       room_read;

  always_comb begin
    for (int n = 0; n <= W; n++) begin
      room_after[n] = 1'b1;
      for (int i = 0; i <= HALF; i++)
        for (int j = 0; j <= HALF; j++)
          room_after[n] = room_after[n] & (!lower_at_least[i] || !upper_at_least[j] || at_most(occupancy_le, IQ_READY_LIMIT + n - i - j));
      room_after[n] = group_written ? room_after[n] : at_most(occupancy_le, IQ_READY_LIMIT + n);
    end
    room_taken = 1'b0;
    for (int n = 1; n <= W; n++)
      room_taken = room_taken | (last_take[n-1] && room_after[n]);
  end

  assign room_read = (!bist_active && take[0]) ? room_taken : room_after[0];

  assert property (@(posedge clk) disable iff (rst !== 1'b0) room_after[0] == occupancy_after[0][IQ_READY_LIMIT]);

  always_ff @(posedge clk) begin
    if (rst || squash)
      occupancy_le <= '1;
    else
      occupancy_le <= occupancy_next;
  end

  // The occupancy code is a thermometer
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ((occupancy_le << 1) & ~occupancy_le) == '0);

  // Next window: the queued positions that remain, moved down by the read size
  logic [W+1:1] remaining [2*W];
  logic [W+1:1] window_taken [W];
  logic [W+1:1] window_next [W];

  always_comb begin
    for (int e = 0; e < 2 * W; e++)
      remaining[e] = !occupancy_le[e] ? ((e < W) ? lane_count[e] : count_code(queued_count[e])) : '0;
    for (int l = 0; l < W; l++) begin
      window_taken[l] = '0;
      for (int k = 1; k <= W; k++)
        window_taken[l] = window_taken[l] | ({(W + 1){last_take[k-1]}} & remaining[l + k]);
      window_next[l] = read_now ? window_taken[l] : remaining[l];
    end
  end

  // Lanes of the next window that the group in IN fills, for each read size. A slot's position in the queue is
  // matched one-hot, from its rank and the occupancy register.
  logic [2*W-1:0]         slot_at [FETCH_SLOTS];
  logic [FETCH_SLOTS-1:0] slot_taken [W];
  logic [FETCH_SLOTS-1:0] slot_kept [W];
  logic [FETCH_SLOTS-1:0] window_slot_next [W];

  always_comb begin
    for (int s = 0; s < FETCH_SLOTS; s++) begin
      for (int p = 0; p < 2 * W; p++) begin
        slot_at[s][p] = 1'b0;
        for (int v = 0; v < FETCH_SLOTS; v++)
          if (v <= p)
            slot_at[s][p] = slot_at[s][p] | (rank_is[s][v] && occupancy_le[p - v] && !at_most(occupancy_le, p - v - 1));
        slot_at[s][p] = slot_at[s][p] && group_written && slot_valid[s];
      end
    end
    for (int l = 0; l < W; l++) begin
      slot_taken[l] = '0;
      for (int s = 0; s < FETCH_SLOTS; s++) begin
        slot_kept[l][s] = slot_at[s][l];
        for (int k = 1; k <= W; k++)
          slot_taken[l][s] = slot_taken[l][s] | (last_take[k-1] && slot_at[s][l + k]);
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
    for (int s = 0; s < FETCH_SLOTS; s++)
      slot_count_q[s] <= count_code(slot_count[s]);
  end

  // The pointers and the occupancy describe one queue
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (data_ptr + IQ_PTR_BITS'(occupancy)) == write_ptr);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_select == (IQ_DEPTH'(1) << data_ptr));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) occupancy <= IQ_COUNT_BITS'(IQ_DEPTH));

  // Room for a whole group in the next cycle
  assign queue_room = squash || (advance ? room_read : room_after[0]);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_room == (squash || occupancy_next[IQ_READY_LIMIT]));

  assign empty = occupancy_le[0];

endmodule
