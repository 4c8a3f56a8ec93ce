// Front-end types
package hy_frontend_pkg;

  import hy_pkg::*;

  // Queue shape
  localparam int IQ_BANKS = FETCH_SLOTS;
  localparam int IQ_ROWS = 4;
  localparam int IQ_DEPTH = IQ_BANKS * IQ_ROWS;
  localparam int IQ_PTR_BITS = $clog2(IQ_DEPTH);
  localparam int IQ_COUNT_BITS = IQ_PTR_BITS + 1;
  localparam int IQ_READY_LIMIT = IQ_DEPTH - FETCH_SLOTS;
  localparam int SLOT_BITS = $clog2(FETCH_SLOTS);
  localparam int FE_TAG_LSB = FETCH_SLOTS * FE_SLOT_BITS;

  // Lane sums and micro-op indices
  localparam int START_BITS = $clog2(W + 1);
  localparam int INDEX_BITS = 3;

  // Register specifier
  typedef struct packed {
    logic [1:0] cls;
    logic [4:0] arch;
  } reg_spec_t;

  localparam reg_spec_t REG_NONE = '{cls: CLS_NONE, arch: 5'd0};
  localparam reg_spec_t REG_ZERO = '{cls: CLS_NONE, arch: 5'd31};
  localparam reg_spec_t REG_NZCV = '{cls: CLS_PRED, arch: ARCH_NZCV};

  // Decoded forms
  typedef enum logic [5:0] {
    FORM_OTHER,
    FORM_FAULT,
    FORM_ADDI,
    FORM_LOGI,
    FORM_MOVW,
    FORM_ADR,
    FORM_LOGR,
    FORM_ADDR,
    FORM_ADDX,
    FORM_ADC,
    FORM_CSEL,
    FORM_CCMP,
    FORM_DP3,
    FORM_DP12,
    FORM_BCOND,
    FORM_CB,
    FORM_TB,
    FORM_B,
    FORM_BR,
    FORM_LDST,
    FORM_LDSTI,
    FORM_LDP,
    FORM_LDM,
    FORM_FP_SAME,
    FORM_FP_TWO,
    FORM_FP_CMP,
    FORM_FP_THREE,
    FORM_SVE_BIN,
    FORM_SVE_PRFX,
    FORM_SVE_LOG,
    FORM_SVE_PTRUE,
    FORM_SVE_WHILE,
    FORM_SVE_CMP
  } form_e;

  // Crack kinds
  typedef enum logic [2:0] {
    CRACK_NONE,
    CRACK_FLAGS,
    CRACK_LOAD_WB,
    CRACK_PAIR,
    CRACK_MULTI
  } crack_e;

  // Crack descriptor
  typedef struct packed {
    logic [2:0] count;
    crack_e     kind;
    logic       writeback;
    reg_spec_t  alt;
  } crack_t;

  // First micro-op of an instruction, architectural
  typedef struct packed {
    logic [4:0]  family;
    logic        flags;
    logic [4:0]  sub;
    reg_spec_t   dst;
    logic [10:0] src2;
    logic [10:0] src1;
    logic [10:0] src0;
    logic [2:0]  src_reg;
    logic [13:0] imm;
    logic        move;
    logic        cond_branch;
  } template_t;

  // Queue entry
  typedef struct packed {
    logic [7:0]              meta;
    logic [1:0]              fault;
    logic                    taken;
    logic [31:0]             instr;
    logic [SLOT_BITS-1:0]    slot;
    logic [FE_TAG_BITS-1:0]  fetch_tag;
    logic                    group;
    form_e                   form;
    logic [2:0]              count;
  } iq_entry_t;

  // Decoded lane
  typedef struct packed {
    template_t               uop;
    crack_t                  crack;
    logic [FE_TAG_BITS-1:0]  fetch_tag;
    logic [SLOT_BITS-1:0]    slot;
    logic                    group;
  } de_lane_t;

  // Lane after fusion
  typedef struct packed {
    template_t               uop;
    crack_t                  crack;
    logic [FE_TAG_BITS-1:0]  fetch_tag;
    logic [SLOT_BITS-1:0]    slot;
    logic                    fused;
  } fu_lane_t;

  // Source field of a register
  function automatic logic [10:0] src_field(input reg_spec_t spec);
    return {spec.cls, 4'b0, spec.arch};
  endfunction

  // Load test shared by the single and pair forms
  function automatic logic is_load(input logic vector, input logic [1:0] opc);
    return vector ? opc[0] : (opc != 2'b00);
  endfunction

  // Pick the form, in the order of the decode contract. No form looks at Rn (instr[9:5]), so the caller passes the bits on either side of it.
  function automatic form_e form_of(input logic [31:10] instr, input logic [4:0] low, input logic [1:0] fault);
    form_e form;
    logic ldm_opcode;
    ldm_opcode = (instr[15:12] == 4'b0000) || (instr[15:12] == 4'b0010) || (instr[15:12] == 4'b0100) || (instr[15:12] == 4'b0110) || (instr[15:12] == 4'b0111) || (instr[15:12] == 4'b1000) || (instr[15:12] == 4'b1010);
    form = FORM_OTHER;
    if (fault != 2'b00)
      form = FORM_FAULT;
    else if (instr[28:23] == 6'b100010)
      form = FORM_ADDI;
    else if (instr[28:23] == 6'b100100)
      form = FORM_LOGI;
    else if ((instr[28:23] == 6'b100101) && (instr[30:29] != 2'b01))
      form = FORM_MOVW;
    else if (instr[28:24] == 5'b10000)
      form = FORM_ADR;
    else if (instr[28:24] == 5'b01010)
      form = FORM_LOGR;
    else if ((instr[28:24] == 5'b01011) && !instr[21])
      form = FORM_ADDR;
    else if ((instr[28:24] == 5'b01011) && instr[21])
      form = FORM_ADDX;
    else if (instr[28:21] == 8'b11010000)
      form = FORM_ADC;
    else if (instr[28:21] == 8'b11010100)
      form = FORM_CSEL;
    else if (instr[28:21] == 8'b11010010)
      form = FORM_CCMP;
    else if (instr[28:24] == 5'b11011)
      form = FORM_DP3;
    else if (instr[28:21] == 8'b11010110)
      form = FORM_DP12;
    else if ((instr[31:24] == 8'b01010100) && !low[4])
      form = FORM_BCOND;
    else if (instr[30:25] == 6'b011010)
      form = FORM_CB;
    else if (instr[30:25] == 6'b011011)
      form = FORM_TB;
    else if (instr[30:26] == 5'b00101)
      form = FORM_B;
    else if ((instr[31:23] == 9'b110101100) && (instr[22:21] != 2'b11) && (instr[20:10] == 11'b11111000000) && (low == 5'd0))
      form = FORM_BR;
    else if ((instr[29:27] == 3'b111) && (instr[25:24] == 2'b01))
      form = FORM_LDST;
    else if ((instr[29:27] == 3'b111) && (instr[25:24] == 2'b00) && !instr[21])
      form = FORM_LDSTI;
    else if ((instr[29:27] == 3'b101) && !instr[25])
      form = FORM_LDP;
    else if (!instr[31] && (instr[29:24] == 6'b001100) && !instr[21] && ldm_opcode)
      form = FORM_LDM;
    else if (!instr[31] && (instr[28:24] == 5'b01110) && instr[21] && instr[10])
      form = FORM_FP_SAME;
    else if ((instr[31:24] == 8'b00011110) && instr[21] && (instr[11:10] == 2'b10))
      form = FORM_FP_TWO;
    else if ((instr[31:24] == 8'b00011110) && instr[21] && (instr[13:10] == 4'b1000) && (low[2:0] == 3'd0))
      form = FORM_FP_CMP;
    else if (instr[31:24] == 8'b00011111)
      form = FORM_FP_THREE;
    else if ((instr[31:24] == 8'b00000100) && !instr[21] && (instr[15:13] == 3'b000))
      form = FORM_SVE_BIN;
    else if (instr[31:10] == 22'b0000010000100000101111)
      form = FORM_SVE_PRFX;
    else if ((instr[31:24] == 8'b00000100) && instr[21] && (instr[15:10] == 6'b001100))
      form = FORM_SVE_LOG;
    else if ((instr[31:24] == 8'b00100101) && (instr[21:17] == 5'b01100) && (instr[15:10] == 6'b111000) && !low[4])
      form = FORM_SVE_PTRUE;
    else if ((instr[31:24] == 8'b00100101) && instr[21] && (instr[15:13] == 3'b000))
      form = FORM_SVE_WHILE;
    else if ((instr[31:24] == 8'b00100100) && !instr[21])
      form = FORM_SVE_CMP;
    return form;
  endfunction

  // Registers of a multiple-structure form, before post-index
  function automatic logic [2:0] ldm_registers(input logic [3:0] opcode);
    logic [2:0] registers;
    case (opcode)
      4'b0000,
      4'b0010:
        registers = 3'd4;
      4'b0100,
      4'b0110:
        registers = 3'd3;
      4'b1000,
      4'b1010:
        registers = 3'd2;
      default:
        registers = 3'd1;
    endcase
    return registers;
  endfunction

endpackage
