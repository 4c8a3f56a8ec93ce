// Free-list bank
module hy_free_list #(
  parameter int TAGS = 48,
  parameter int TAG_W = 9,
  parameter int BASE = 0,
  parameter int HELD = 4,
  parameter int PICKS = 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        wake,
  input  logic [PICKS-1:0]            take,
  input  logic [TAGS-1:0]             release_tags,
  output logic [PICKS-1:0][TAG_W-1:0] pick_tag,
  output logic [PICKS-1:0]            pick_valid,
  output logic [TAGS-1:0]             free
);

  localparam int COUNT_W = $clog2(PICKS + 1);
  localparam int INDEX_W = $clog2(TAGS);

  logic                        gclk;
  logic                        enable;
  logic [TAGS-1:0]             free_q;
  logic [TAGS-1:0]             reset_free;
  logic [PICKS-1:0][TAG_W-1:0] cand_tag;
  logic [PICKS-1:0][TAGS-1:0]  cand_bit;
  logic [PICKS-1:0]            cand_valid;
  logic [PICKS:0][PICKS-1:0][TAG_W-1:0] next_tag;
  logic [PICKS:0][PICKS-1:0]   next_valid;
  logic [PICKS:0][TAGS-1:0]    next_free;
  logic [COUNT_W-1:0]          taken;
  logic                        refill;

  // Mark the tags that architectural registers hold after reset, the lowest HELD of the bank
  always_comb begin
    for (int k = 0; k < TAGS; k++) begin
      reset_free[k] = k >= HELD;
    end
  end

  // Build the masks that turn a one-hot tag into its number
  function automatic logic [INDEX_W-1:0][TAGS-1:0] index_masks();
    logic [INDEX_W-1:0][TAGS-1:0] masks;
    for (int k = 0; k < INDEX_W; k++) begin
      for (int t = 0; t < TAGS; t++) begin
        masks[k][t] = 1'((t >> k) & 1);
      end
    end
    return masks;
  endfunction

  localparam logic [INDEX_W-1:0][TAGS-1:0] MASKS = index_masks();

  // Find the lowest free tag
  assign cand_bit[0] = free_q & (~free_q + 1'b1);
  assign cand_valid[0] = |free_q;

  // Find the highest free tag as the second candidate
  if (PICKS > 1) begin : g_second
    logic [TAGS-1:0] reversed;
    logic [TAGS-1:0] reversed_low;

    assign reversed = {<<{free_q}};
    assign reversed_low = reversed & (~reversed + 1'b1);
    assign cand_bit[1] = {<<{reversed_low}};
    assign cand_valid[1] = cand_valid[0] && cand_bit[1] != cand_bit[0];
  end

  // Number the candidates
  always_comb begin
    for (int c = 0; c < PICKS; c++) begin
      logic [INDEX_W-1:0] index;
      for (int k = 0; k < INDEX_W; k++) begin
        index[k] = |(cand_bit[c] & MASKS[k]);
      end
      cand_tag[c] = TAG_W'(BASE) + TAG_W'(index);
    end
  end

  // Form the next state for every number of taken picks, so that the late take only selects
  always_comb begin
    for (int n = 0; n <= PICKS; n++) begin
      logic [PICKS-1:0][TAG_W-1:0] keep_tag;
      logic [PICKS-1:0]            keep_valid;
      logic [TAGS-1:0]             used;
      int                          kept;

      // Shift out the taken picks
      for (int p = 0; p < PICKS; p++) begin
        keep_tag[p] = '0;
        keep_valid[p] = 1'b0;
        if (p + n < PICKS) begin
          keep_tag[p] = pick_tag[p + n];
          keep_valid[p] = pick_valid[p + n];
        end
      end

      // Refill the empty picks from the candidates
      kept = 0;
      for (int p = 0; p < PICKS; p++) begin
        kept = kept + int'(keep_valid[p]);
      end
      used = '0;
      for (int p = 0; p < PICKS; p++) begin
        next_tag[n][p] = keep_tag[p];
        next_valid[n][p] = keep_valid[p];
        for (int c = 0; c < PICKS; c++) begin
          if (!keep_valid[p] && p == c + kept) begin
            next_tag[n][p] = cand_tag[c];
            next_valid[n][p] = cand_valid[c];
            used = used | (cand_valid[c] ? cand_bit[c] : '0);
          end
        end
      end
      next_free[n] = (free_q & ~used) | release_tags;
    end
  end

  // Count the taken picks
  always_comb begin
    taken = '0;
    for (int p = 0; p < PICKS; p++) begin
      taken = taken + COUNT_W'(take[p]);
    end
  end

  // Clock on an early superset of a take or a release, or on a pending refill
  assign refill = !(&pick_valid) && |free_q;
  assign enable = rst || wake || refill;

  hy_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      free_q <= reset_free;
      pick_valid <= '0;
    end else begin
      free_q <= next_free[taken];
      pick_valid <= next_valid[taken];
    end
  end

  always_ff @(posedge gclk) begin
    pick_tag <= next_tag[taken];
  end

  assign free = free_q;

  // Check that no tag is handed out or freed twice, and that the wake covers every take and release
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (wake || (take == '0 && release_tags == '0));
      assert ((release_tags & free_q) == '0);
      for (int p = 0; p < PICKS; p++) begin
        assert (!take[p] || pick_valid[p]);
        if (pick_valid[p]) begin
          assert (!release_tags[int'(pick_tag[p]) - BASE]);
        end
      end
    end
  end

endmodule
