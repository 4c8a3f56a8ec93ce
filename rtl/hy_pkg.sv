// Hylia-DRN package
package hy_pkg;

  // Sizing
  localparam int RENAME_WIDTH = 5;
  localparam int W = RENAME_WIDTH;
  localparam int LANE_BITS = $clog2(W);
  localparam int FETCH_SLOTS = 8;

  // Register classes
  localparam logic [1:0] CLS_NONE = 2'd0;
  localparam logic [1:0] CLS_INT  = 2'd1;
  localparam logic [1:0] CLS_VEC  = 2'd2;
  localparam logic [1:0] CLS_PRED = 2'd3;

  // Architectural registers
  localparam int INT_ARCH = 32;
  localparam int VEC_ARCH = 32;
  localparam int PRED_ARCH = 17;
  localparam logic [4:0] ARCH_NZCV = 5'd16;

  // Physical registers
  localparam int INT_PHYS = 384;
  localparam int VEC_PHYS = 384;
  localparam int PRED_PHYS = 128;
  localparam int TAG_BITS = 9;
  localparam int PRED_TAG_BITS = 7;

  // Free-list banks
  localparam int INT_BANKS = 8;
  localparam int VEC_BANKS = 8;
  localparam int PRED_BANKS = 4;
  localparam int INT_BANK_TAGS = INT_PHYS / INT_BANKS;
  localparam int VEC_BANK_TAGS = VEC_PHYS / VEC_BANKS;
  localparam int PRED_BANK_TAGS = PRED_PHYS / PRED_BANKS;

  // Map state and checkpoints
  localparam int MAP_BITS = INT_ARCH * TAG_BITS + VEC_ARCH * TAG_BITS + PRED_ARCH * PRED_TAG_BITS;
  localparam int LOG_DEPTH = 64 * W;
  localparam int LOG_PTR_BITS = $clog2(LOG_DEPTH);
  localparam int CKPT_COUNT = 64;
  localparam int CKPT_IDX_BITS = 6;
  localparam int CKPT_BITS = MAP_BITS + 9;
  localparam int CKPT_MACROS = 26;
  localparam int MACRO_COUNT = CKPT_MACROS + W;
  localparam int MACRO_WIDTH = 28;

  // Ports
  localparam int FE_SLOT_BITS = 44;
  localparam int FE_TAG_BITS = 14;
  localparam int FE_GROUP_BITS = FETCH_SLOTS * FE_SLOT_BITS + FE_TAG_BITS;
  localparam int UOP_BITS = 112;
  localparam int CMT_SLOTS = 8;
  localparam int CMT_SLOT_BITS = 12;
  localparam int CREDITS_AFTER_RESET = 64;

  // Fetch slot, as it arrives in fe_group
  typedef struct packed {
    logic [7:0]  meta;
    logic [1:0]  fault;
    logic        taken;
    logic        valid;
    logic [31:0] instr;
  } fe_slot_t;

  // Fetch group: slot i at bits [44i+43:44i], the fetch tag on top
  typedef struct packed {
    logic [13:0]   fetch_tag;
    fe_slot_t [7:0] slots;
  } fe_group_t;

  // Micro-op as sent to dispatch
  typedef struct packed {
    logic [13:0] imm;
    logic [2:0]  slot;
    logic [13:0] fetch_tag;
    logic        fused;
    logic [8:0]  log_pos;
    logic [5:0]  ckpt_idx;
    logic        ckpt_valid;
    logic [10:0] src2;
    logic [10:0] src1;
    logic [10:0] src0;
    logic [8:0]  old_tag;
    logic [8:0]  dst_tag;
    logic [1:0]  dst_cls;
    logic [10:0] func;
  } uop_t;

  // Micro-op between decode and rename, with architectural specifiers
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        move;
    logic        cond_branch;
    logic [2:0]  src_reg;
    uop_t        uop;
  } arch_uop_t;

  // Commit report, one of eight
  typedef struct packed {
    logic [8:0] old_tag;
    logic [1:0] cls;
    logic       valid;
  } cmt_slot_t;

  // Redirect target
  typedef struct packed {
    logic [8:0] log_pos;
    logic [5:0] ckpt_idx;
    logic       kind;
  } rdr_target_t;

  localparam logic RDR_CHECKPOINT = 1'b0;
  localparam logic RDR_LOG = 1'b1;

  // Function families (func[10:6])
  localparam logic [4:0] F_OTHER     = 5'd0;
  localparam logic [4:0] F_FAULT     = 5'd1;
  localparam logic [4:0] F_ADDI      = 5'd2;
  localparam logic [4:0] F_LOGI      = 5'd3;
  localparam logic [4:0] F_MOVW      = 5'd4;
  localparam logic [4:0] F_ADR       = 5'd5;
  localparam logic [4:0] F_LOGR      = 5'd6;
  localparam logic [4:0] F_ADDR      = 5'd7;
  localparam logic [4:0] F_ADDX      = 5'd8;
  localparam logic [4:0] F_ADC       = 5'd9;
  localparam logic [4:0] F_CSEL      = 5'd10;
  localparam logic [4:0] F_CCMP      = 5'd11;
  localparam logic [4:0] F_DP3       = 5'd12;
  localparam logic [4:0] F_DP12      = 5'd13;
  localparam logic [4:0] F_BCOND     = 5'd14;
  localparam logic [4:0] F_CB        = 5'd15;
  localparam logic [4:0] F_TB        = 5'd16;
  localparam logic [4:0] F_B         = 5'd17;
  localparam logic [4:0] F_BR        = 5'd18;
  localparam logic [4:0] F_LDST      = 5'd19;
  localparam logic [4:0] F_LDSTI     = 5'd20;
  localparam logic [4:0] F_LDP       = 5'd21;
  localparam logic [4:0] F_LDM       = 5'd22;
  localparam logic [4:0] F_FP        = 5'd23;
  localparam logic [4:0] F_SVE_BIN   = 5'd24;
  localparam logic [4:0] F_SVE_PRFX  = 5'd25;
  localparam logic [4:0] F_SVE_LOG   = 5'd26;
  localparam logic [4:0] F_SVE_PTRUE = 5'd27;
  localparam logic [4:0] F_SVE_WHILE = 5'd28;
  localparam logic [4:0] F_SVE_CMP   = 5'd29;
  localparam logic [4:0] F_WB        = 5'd30;
  localparam logic [4:0] F_MOVE      = 5'd31;

  // Register-port map (word addresses)
  localparam logic [11:0] RP_ID          = 12'h000;
  localparam logic [11:0] RP_CONTROL     = 12'h001;
  localparam logic [11:0] RP_BIST_CTRL   = 12'h002;
  localparam logic [11:0] RP_BIST_STATUS = 12'h003;
  localparam logic [11:0] RP_BIST_FAIL0  = 12'h004;
  localparam logic [11:0] RP_BIST_FAIL1  = 12'h005;
  localparam logic [11:0] RP_SCRATCH     = 12'h006;
  localparam logic [31:0] RP_ID_VALUE    = 32'h4859_0100 + 32'(W);

endpackage
