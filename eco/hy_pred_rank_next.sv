// Predicate rank next state, cut at the routed block's nets
module hy_pred_rank_next
  import hy_pkg::*;
(
  input  logic [PRED_BANKS-1:0][PRED_BANK_TAGS-1:0] free,
  input  logic [PRED_BANKS-1:0]                     held_next,
  input  logic                                      load,
  input  logic                                      reset,
  output logic [PRED_BANKS-1:0]                     rank_next
);

  logic [PRED_BANKS-1:0][PRED_BANKS-1:0] choice;
  logic                                  select;

  // Form the choice for each rotated bank from the free vectors alone. The layout has only the flops' inverted
  // outputs, so the ECO places an inverter beside each flop to give the vector.
  for (genvar r = 0; r < PRED_BANKS; r++) begin : g_choice
    hy_pred_rank u_pred_rank (
      .free(free),
      .rotated(PRED_BANKS'(1) << r),
      .chosen(choice[r])
    );
  end

  // Let the held next state, which is the rotation wherever the register loads out of reset, pick its choice
  // last, since it comes late out of RD
  assign select = load && !reset;

  always_comb begin
    rank_next = '0;
    for (int r = 0; r < PRED_BANKS; r++) begin
      rank_next = rank_next | (held_next[r] ? (select ? choice[r] : PRED_BANKS'(1) << r) : '0);
    end
  end

endmodule
