// Recovery definitions
package hy_recovery_pkg;

  import hy_pkg::*;

  // Sizes
  // Sequence numbers wrap at 8 x 2^LOG_PTR_BITS, at least 8 x LOG_DEPTH, so an age comparison
  // stays exact while a released checkpoint waits behind older ones.
  localparam int SEQ_BITS = LOG_PTR_BITS + 3;
  localparam int COUNT_BITS = LOG_PTR_BITS + 1;
  localparam int ROW_BITS = 6;
  localparam int LANE_COUNT_BITS = LANE_BITS + 1;
  localparam int ENTER_BITS = $clog2(W + 1);
  localparam int RING_BITS = CKPT_IDX_BITS + 1;
  localparam int ROW_SPARE_BITS = CKPT_MACROS * MACRO_WIDTH - CKPT_BITS;

  localparam logic [COUNT_BITS-1:0] LOG_SIZE = COUNT_BITS'(LOG_DEPTH);
  localparam logic [LANE_COUNT_BITS-1:0] LANES = LANE_COUNT_BITS'(W);
  localparam logic [RING_BITS-1:0] RING_SIZE = RING_BITS'(CKPT_COUNT);

  // Log entry, as stored in a log macro
  typedef struct packed {
    logic [1:0] spare;
    logic       elim;
    logic [8:0] new_tag;
    logic [8:0] old_tag;
    logic [1:0] cls;
    logic [4:0] arch;
  } log_entry_t;

  // Add a count to a log position
  function automatic logic [LOG_PTR_BITS-1:0] position_plus(
    input logic [LOG_PTR_BITS-1:0] position,
    input logic [COUNT_BITS-1:0]   count
  );
    logic [COUNT_BITS:0] sum;
    sum = {2'b00, position} + {1'b0, count};
    if (sum >= {1'b0, LOG_SIZE}) begin
      sum = sum - {1'b0, LOG_SIZE};
    end
    return sum[LOG_PTR_BITS-1:0];
  endfunction

  // Step a log position back by a count
  function automatic logic [LOG_PTR_BITS-1:0] position_minus(
    input logic [LOG_PTR_BITS-1:0] position,
    input logic [COUNT_BITS-1:0]   count
  );
    logic [COUNT_BITS:0] difference;
    difference = {2'b00, position} + {1'b0, LOG_SIZE} - {1'b0, count};
    if (difference >= {1'b0, LOG_SIZE}) begin
      difference = difference - {1'b0, LOG_SIZE};
    end
    return difference[LOG_PTR_BITS-1:0];
  endfunction

  // Add three 12-bit operands and a carry in three parts
  // The middle and upper parts are formed for each of the three carries the part below can give and
  // chosen by it, so a sum costs a four-bit adder and two selects in depth. Callers pass an inverted
  // operand with a carry of 1 to subtract, and take the low bits for narrower sums.
  function automatic logic [SEQ_BITS-1:0] split_sum(
    input logic [SEQ_BITS-1:0] first,
    input logic [SEQ_BITS-1:0] second,
    input logic [SEQ_BITS-1:0] third,
    input logic                carry
  );
    localparam int PART = SEQ_BITS / 3;
    logic [PART+1:0]      low;
    logic [2:0][PART+1:0] middle;
    logic [2:0][PART-1:0] high;
    logic [PART+1:0]      middle_chosen;
    low = (PART + 2)'(first[PART-1:0]) + (PART + 2)'(second[PART-1:0]) + (PART + 2)'(third[PART-1:0])
          + (PART + 2)'(carry);
    for (int carry_in = 0; carry_in < 3; carry_in++) begin
      middle[carry_in] = (PART + 2)'(first[2*PART-1:PART]) + (PART + 2)'(second[2*PART-1:PART])
                         + (PART + 2)'(third[2*PART-1:PART]) + (PART + 2)'(carry_in);
      high[carry_in] = first[SEQ_BITS-1:2*PART] + second[SEQ_BITS-1:2*PART] + third[SEQ_BITS-1:2*PART]
                       + PART'(carry_in);
    end
    middle_chosen = middle[low[PART+1:PART]];
    return {high[middle_chosen[PART+1:PART]], middle_chosen[PART-1:0], low[PART-1:0]};
  endfunction

  // Offset of a macro from the lane that holds a group's first entry
  function automatic logic [LANE_BITS-1:0] lane_offset(
    input logic [LANE_BITS-1:0] macro,
    input logic [LANE_BITS-1:0] first_lane
  );
    logic [LANE_COUNT_BITS-1:0] offset;
    offset = {1'b0, macro} + LANES - {1'b0, first_lane};
    if (offset >= LANES) begin
      offset = offset - LANES;
    end
    return offset[LANE_BITS-1:0];
  endfunction

endpackage
