// Predicate rank next state, cut at the routed block's nets
//
// The rule itself is the patched copy's hy_pred_rank, which the ECO builds once and puts both here and into the
// patched copy's netlist, so that both netlists choose the bank with the same cells.
module hy_pred_rank_next
  import hy_pkg::*;
(
  input  logic [PRED_BANKS-1:0][PRED_BANK_TAGS-1:0] free,
  input  logic [PRED_BANKS-1:0]                     held_next,
  input  logic                                      load,
  input  logic                                      reset,
  output logic [PRED_BANKS-1:0]                     rank_next
);

  logic [PRED_BANKS-1:0] chosen;

  // The held next state is the rotation wherever the register loads out of reset, and the register itself, or
  // its reset value, everywhere else
  hy_pred_rank u_pred_rank (
    .free(free),
    .rotated(held_next),
    .chosen(chosen)
  );

  assign rank_next = load && !reset ? chosen : held_next;

endmodule
