// Predicate bank choice
module hy_pred_rank
  import hy_pkg::*;
(
  input  logic [PRED_BANKS-1:0][PRED_BANK_TAGS-1:0] free,
  input  logic [PRED_BANKS-1:0]                     rotated,
  output logic [PRED_BANKS-1:0]                     chosen
);

  localparam int COUNT_W = $clog2(PRED_BANK_TAGS + 1);

  // A rotated start whose bank holds more than this many fewer free tags than the fullest bank is left.
  // Loops of three predicate writers a group lose rate when the limit is 2 or 4, so it is not a free choice.
  localparam int SHORT_LIMIT = 3;

  logic [PRED_BANKS-1:0][COUNT_W-1:0]                  count;
  logic [PRED_BANKS-1:0][PRED_BANKS-1:0][COUNT_W:0]    ahead;
  logic [PRED_BANKS-1:0][PRED_BANKS-1:0]              choice;

  // Count the free tags of each bank by a balanced tree of adders, pairs first, so that no sum waits on a chain
  localparam int LEVELS = $clog2(PRED_BANK_TAGS);

  logic [PRED_BANKS-1:0][LEVELS:0][PRED_BANK_TAGS-1:0][COUNT_W-1:0] partial;

  always_comb begin
    partial = '0;
    for (int b = 0; b < PRED_BANKS; b++) begin
      for (int t = 0; t < PRED_BANK_TAGS; t++) begin
        partial[b][0][t] = COUNT_W'(free[b][t]);
      end
      for (int level = 1; level <= LEVELS; level++) begin
        for (int t = 0; t < (PRED_BANK_TAGS >> level); t++) begin
          partial[b][level][t] = partial[b][level-1][2*t] + partial[b][level-1][2*t+1];
        end
      end
      count[b] = partial[b][LEVELS][0];
    end
  end

  // Take each pair's difference once, so that the choice and the short test share it
  always_comb begin
    ahead = '0;
    for (int b = 0; b < PRED_BANKS; b++) begin
      for (int c = b + 1; c < PRED_BANKS; c++) begin
        ahead[c][b] = (COUNT_W + 1)'(count[c]) - (COUNT_W + 1)'(count[b]);
        ahead[b][c] = -ahead[c][b];
      end
    end
  end

  // Choose, for each bank that the rotation can give, that bank unless another holds more than the limit more
  // free tags, and then the bank with the most, ties to the lowest. Bank c beats bank b by the pair's difference
  // alone: the rotated bank wins a pair unless it is behind by more than the limit, and every other pair goes to
  // the fuller bank, ties to the lower.
  always_comb begin
    for (int r = 0; r < PRED_BANKS; r++) begin
      for (int b = 0; b < PRED_BANKS; b++) begin
        choice[r][b] = 1'b1;
        for (int c = 0; c < PRED_BANKS; c++) begin
          if (c != b && b == r && $signed(ahead[c][b]) > $signed((COUNT_W + 1)'(SHORT_LIMIT))) begin
            choice[r][b] = 1'b0;
          end
          if (c != b && c == r && $signed(ahead[c][b]) > $signed(-(COUNT_W + 1)'(SHORT_LIMIT + 1))) begin
            choice[r][b] = 1'b0;
          end
          if (c != b && b != r && c != r && $signed(ahead[c][b]) > $signed((COUNT_W + 1)'(c < b ? -1 : 0))) begin
            choice[r][b] = 1'b0;
          end
        end
      end
    end
  end

  // Select the choice of the rotated bank last, since the rotation comes late out of the group's count
  always_comb begin
    chosen = '0;
    for (int r = 0; r < PRED_BANKS; r++) begin
      chosen = chosen | (rotated[r] ? choice[r] : '0);
    end
  end

endmodule
