// Reference counts
module hy_ref_count #(
  parameter int TAGS = 384,
  parameter int TAG_W = 9,
  parameter int RELEASES = 8,
  parameter int INCREMENTS = 8
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [RELEASES-1:0]              release_valid,
  input  logic [RELEASES-1:0][TAG_W-1:0]   release_tag,
  input  logic [INCREMENTS-1:0]            inc_valid,
  input  logic [INCREMENTS-1:0][TAG_W-1:0] inc_tag,
  output logic [TAGS-1:0]                  shared,
  output logic [TAGS-1:0]                  freed
);

  logic                             gclk;
  logic                             enable;
  logic [TAGS-1:0]                  count_low_q;
  logic [TAGS-1:0]                  count_high_q;
  logic [RELEASES-1:0][TAGS-1:0]    release_hit;
  logic [INCREMENTS-1:0][TAGS-1:0]  inc_hit;
  logic [TAGS-1:0]                  dec0;
  logic [TAGS-1:0]                  dec1;
  logic [TAGS-1:0]                  dec2;
  logic [TAGS-1:0]                  inc;
  logic [TAGS-1:0]                  inc_twice;
  logic [TAGS-1:0]                  sum0;
  logic [TAGS-1:0]                  sum1;
  logic [TAGS-1:0]                  sum2;
  logic [TAGS-1:0]                  borrow0;
  logic [TAGS-1:0]                  borrow1;
  logic [TAGS-1:0]                  total0;
  logic [TAGS-1:0]                  total1;
  logic [TAGS-1:0]                  total2;

  // Decode the ports
  for (genvar s = 0; s < RELEASES; s++) begin : g_release
    hy_rename_tag_decode #(
      .TAGS(TAGS),
      .TAG_W(TAG_W)
    ) u_decode (
      .valid(release_valid[s]),
      .tag(release_tag[s]),
      .hit(release_hit[s])
    );
  end

  for (genvar i = 0; i < INCREMENTS; i++) begin : g_inc
    hy_rename_tag_decode #(
      .TAGS(TAGS),
      .TAG_W(TAG_W)
    ) u_decode (
      .valid(inc_valid[i]),
      .tag(inc_tag[i]),
      .hit(inc_hit[i])
    );
  end

  // Count the decrements of every tag modulo 4 in a tree of 2-bit adders, bit-sliced over all tags, and
  // note any carry out of the tree, which is a fourth decrement
  always_comb begin
    logic [RELEASES-1:0][TAGS-1:0] low;
    logic [RELEASES-1:0][TAGS-1:0] high;
    logic [RELEASES-1:0][TAGS-1:0] over;
    low = release_hit;
    high = '0;
    over = '0;
    for (int span = 1; span < RELEASES; span = span * 2) begin
      for (int s = 0; s + span < RELEASES; s = s + 2 * span) begin
        over[s] = over[s] | over[s + span] | (high[s] & high[s + span])
                  | ((high[s] ^ high[s + span]) & low[s] & low[s + span]);
        high[s] = high[s] ^ high[s + span] ^ (low[s] & low[s + span]);
        low[s] = low[s] ^ low[s + span];
      end
    end
    dec0 = low[0];
    dec1 = high[0];
    dec2 = over[0];
    inc = '0;
    inc_twice = '0;
    for (int i = 0; i < INCREMENTS; i++) begin
      inc_twice = inc_twice | (inc & inc_hit[i]);
      inc = inc | inc_hit[i];
    end
  end

  // Add the increment and subtract the decrements, three bits per tag
  assign sum0 = count_low_q ^ inc;
  assign sum1 = count_high_q ^ (count_low_q & inc);
  assign sum2 = count_high_q & count_low_q & inc;

  assign total0 = sum0 ^ dec0;
  assign borrow0 = ~sum0 & dec0;
  assign total1 = sum1 ^ dec1 ^ borrow0;
  assign borrow1 = (~sum1 & (dec1 | borrow0)) | (dec1 & borrow0);
  assign total2 = sum2 ^ borrow1;

  // Free a tag at zero and give it the count of its next allocation
  assign freed = ~total0 & ~total1 & ~total2;
  assign shared = count_high_q;

  assign enable = rst || |release_valid || |inc_valid;

  hy_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_low_q <= '1;
      count_high_q <= '0;
    end else begin
      count_low_q <= total0 | freed;
      count_high_q <= total1;
    end
  end

  // Check that no count wraps, which shows as a third bit or a fourth decrement
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (inc_twice == '0);
      assert (dec2 == '0);
      assert (total2 == '0);
    end
  end

endmodule
