// Map table read port
module hy_rename_map_read
  import hy_pkg::*;
(
  input  logic [MAP_BITS-1:0] map,
  input  logic [1:0]          cls,
  input  logic [4:0]          arch,
  output logic [TAG_BITS-1:0] tag
);

  localparam int VEC_BASE = INT_ARCH * TAG_BITS;
  localparam int PRED_BASE = VEC_BASE + VEC_ARCH * TAG_BITS;

  logic [INT_ARCH-1:0][TAG_BITS-1:0] int_map;
  logic [VEC_ARCH-1:0][TAG_BITS-1:0] vec_map;
  logic [31:0][PRED_TAG_BITS-1:0]    pred_map;
  logic [TAG_BITS-1:0]               int_tag;
  logic [TAG_BITS-1:0]               vec_tag;
  logic [PRED_TAG_BITS-1:0]          pred_tag;

  // Split the classes
  assign int_map = map[VEC_BASE-1:0];
  assign vec_map = map[PRED_BASE-1:VEC_BASE];

  // Pad the predicate table to 32 entries, so unused numbers read as tag 0
  assign pred_map = {{(32 - PRED_ARCH) * PRED_TAG_BITS{1'b0}}, map[MAP_BITS-1:PRED_BASE]};

  // Read each class
  assign int_tag = int_map[arch];
  assign vec_tag = vec_map[arch];
  assign pred_tag = pred_map[arch];

  // Select by class
  always_comb begin
    case (cls)
      CLS_INT:  tag = int_tag;
      CLS_VEC:  tag = vec_tag;
      CLS_PRED: tag = {{(TAG_BITS - PRED_TAG_BITS){1'b0}}, pred_tag};
      default:  tag = '0;
    endcase
  end

endmodule
