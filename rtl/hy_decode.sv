// Field decode, one lane
module hy_decode
  import hy_pkg::*;
  import hy_frontend_pkg::*;
(
  input  logic [31:0] instr,
  input  logic [1:0]  fault,
  input  logic        taken,
  input  logic [7:0]  meta,
  input  form_e       form,
  input  logic [2:0]  count,
  output template_t   uop,
  output crack_t      crack
);

  logic [4:0]  rd;
  logic [4:0]  rn;
  logic [4:0]  rm;
  logic [4:0]  ra;
  logic [4:0]  rt2;
  logic        sf;
  logic        op;
  logic        set_flags;
  logic [1:0]  opc;
  logic        vector;
  logic [1:0]  size;
  logic [1:0]  ls_opc;
  logic        load;
  logic        prefetch;

  assign rd = instr[4:0];
  assign rn = instr[9:5];
  assign rm = instr[20:16];
  assign ra = instr[14:10];
  assign rt2 = instr[14:10];
  assign sf = instr[31];
  assign op = instr[30];
  assign set_flags = instr[29];
  assign opc = instr[30:29];
  assign vector = instr[26];
  assign size = instr[31:30];
  assign ls_opc = instr[23:22];
  assign load = is_load(vector, ls_opc);
  assign prefetch = !vector && (size == 2'b11) && (ls_opc == 2'b10);

  // Register specifiers
  function automatic reg_spec_t x_dst(input logic [4:0] number);
    return (number == 5'd31) ? REG_NONE : '{cls: CLS_INT, arch: number};
  endfunction

  function automatic reg_spec_t x_src(input logic [4:0] number);
    return (number == 5'd31) ? REG_ZERO : '{cls: CLS_INT, arch: number};
  endfunction

  function automatic reg_spec_t xsp(input logic [4:0] number);
    return '{cls: CLS_INT, arch: number};
  endfunction

  function automatic reg_spec_t v_reg(input logic [4:0] number);
    return '{cls: CLS_VEC, arch: number};
  endfunction

  function automatic reg_spec_t p_reg(input logic [3:0] number);
    return '{cls: CLS_PRED, arch: {1'b0, number}};
  endfunction

  function automatic reg_spec_t r_dst(input logic is_vector, input logic [4:0] number);
    return is_vector ? v_reg(number) : x_dst(number);
  endfunction

  function automatic reg_spec_t r_src(input logic is_vector, input logic [4:0] number);
    return is_vector ? v_reg(number) : x_src(number);
  endfunction

  // Form fields
  logic [4:0]  family;
  logic        flags;
  logic [4:0]  sub;
  reg_spec_t   dst;
  reg_spec_t   src [3];
  logic [2:0]  src_reg;
  logic [46:0] immediate;
  logic        move;
  logic        cond_branch;
  crack_e      kind;
  logic        writeback;
  reg_spec_t   alt;

  always_comb begin
    family = F_OTHER;
    flags = 1'b0;
    sub = 5'd0;
    dst = REG_NONE;
    src[0] = REG_NONE;
    src[1] = REG_NONE;
    src[2] = REG_NONE;
    src_reg = 3'b000;
    immediate = '0;
    move = 1'b0;
    cond_branch = 1'b0;
    kind = CRACK_NONE;
    writeback = 1'b0;
    alt = REG_NONE;

    case (form)
      FORM_FAULT: begin
        family = F_FAULT;
        sub = {3'b0, fault};
        immediate[40:0] = {meta, taken, instr};
      end

      FORM_ADDI: begin
        family = F_ADDI;
        sub = {2'b0, sf, op, set_flags};
        src[0] = xsp(rn);
        src_reg = 3'b001;
        immediate[12:0] = {instr[22], instr[21:10]};
        dst = xsp(rd);
        if (set_flags) begin
          dst = REG_NZCV;
          flags = 1'b1;
          kind = CRACK_FLAGS;
          alt = x_dst(rd);
        end
      end

      FORM_LOGI: begin
        family = F_LOGI;
        sub = {2'b0, sf, opc};
        src[0] = x_src(rn);
        src_reg = 3'b001;
        immediate[12:0] = {instr[22], instr[21:16], instr[15:10]};
        dst = xsp(rd);
        if (opc == 2'b11) begin
          dst = REG_NZCV;
          flags = 1'b1;
          kind = CRACK_FLAGS;
          alt = x_dst(rd);
        end
      end

      FORM_MOVW: begin
        family = F_MOVW;
        sub = {2'b0, sf, opc};
        dst = x_dst(rd);
        immediate[17:0] = {instr[22:21], instr[20:5]};
        if (opc == 2'b11) begin
          src[0] = x_src(rd);
          src_reg = 3'b001;
        end
      end

      FORM_ADR: begin
        family = F_ADR;
        sub = {4'b0, instr[31]};
        dst = x_dst(rd);
        immediate[20:0] = {instr[23:5], instr[30:29]};
      end

      FORM_LOGR: begin
        family = F_LOGR;
        sub = {1'b0, sf, opc, instr[21]};
        src_reg = 3'b011;
        immediate[7:0] = {instr[23:22], instr[15:10]};
        move = sf && (opc == 2'b01) && !instr[21] && (instr[23:22] == 2'b00) && (instr[15:10] == 6'd0) && (rn == 5'd31) && (rd != 5'd31) && (rm != 5'd31);
        src[0] = x_src(rn);
        src[1] = x_src(rm);
        if (move) begin
          src[0] = x_src(rm);
          src[1] = REG_ZERO;
        end
        dst = x_dst(rd);
        if (opc == 2'b11) begin
          dst = REG_NZCV;
          flags = 1'b1;
          kind = CRACK_FLAGS;
          alt = x_dst(rd);
        end
      end

      FORM_ADDR: begin
        family = F_ADDR;
        sub = {2'b0, sf, op, set_flags};
        src[0] = x_src(rn);
        src[1] = x_src(rm);
        src_reg = 3'b011;
        immediate[7:0] = {instr[23:22], instr[15:10]};
        dst = x_dst(rd);
        if (set_flags) begin
          dst = REG_NZCV;
          flags = 1'b1;
          kind = CRACK_FLAGS;
          alt = x_dst(rd);
        end
      end

      FORM_ADDX: begin
        family = F_ADDX;
        sub = {2'b0, sf, op, set_flags};
        src[0] = xsp(rn);
        src[1] = x_src(rm);
        src_reg = 3'b011;
        immediate[5:0] = {instr[15:13], instr[12:10]};
        dst = xsp(rd);
        if (set_flags) begin
          dst = REG_NZCV;
          flags = 1'b1;
          kind = CRACK_FLAGS;
          alt = x_dst(rd);
        end
      end

      FORM_ADC: begin
        family = F_ADC;
        sub = {2'b0, sf, op, set_flags};
        src[0] = x_src(rn);
        src[1] = x_src(rm);
        src[2] = REG_NZCV;
        src_reg = 3'b111;
        dst = x_dst(rd);
        if (set_flags) begin
          dst = REG_NZCV;
          flags = 1'b1;
          kind = CRACK_FLAGS;
          alt = x_dst(rd);
        end
      end

      FORM_CSEL: begin
        family = F_CSEL;
        sub = {1'b0, sf, op, instr[11:10]};
        dst = x_dst(rd);
        src[0] = x_src(rn);
        src[1] = x_src(rm);
        src[2] = REG_NZCV;
        src_reg = 3'b111;
        immediate[3:0] = instr[15:12];
      end

      FORM_CCMP: begin
        family = F_CCMP;
        sub = {2'b0, sf, op, instr[11]};
        dst = REG_NZCV;
        flags = 1'b1;
        src[0] = x_src(rn);
        if (instr[11]) begin
          src[1] = REG_NZCV;
          src_reg = 3'b011;
          immediate[12:0] = {instr[20:16], instr[15:12], instr[3:0]};
        end else begin
          src[1] = x_src(rm);
          src[2] = REG_NZCV;
          src_reg = 3'b111;
          immediate[7:0] = {instr[15:12], instr[3:0]};
        end
      end

      FORM_DP3: begin
        family = F_DP3;
        sub = {sf, instr[23:21], instr[15]};
        dst = x_dst(rd);
        src[0] = x_src(rn);
        src[1] = x_src(rm);
        src[2] = x_src(ra);
        src_reg = 3'b111;
      end

      FORM_DP12: begin
        family = F_DP12;
        sub = {3'b0, sf, instr[30]};
        dst = x_dst(rd);
        src[0] = x_src(rn);
        src[1] = x_src(rm);
        src_reg = instr[30] ? 3'b001 : 3'b011;
        immediate[10:0] = {instr[20:16], instr[15:10]};
      end

      FORM_BCOND: begin
        family = F_BCOND;
        src[0] = REG_NZCV;
        src_reg = 3'b001;
        immediate[31:0] = {instr[23:5], instr[3:0], taken, meta};
        cond_branch = 1'b1;
      end

      FORM_CB: begin
        family = F_CB;
        sub = {3'b0, sf, instr[24]};
        src[0] = x_src(rd);
        src_reg = 3'b001;
        immediate[27:0] = {instr[23:5], taken, meta};
        cond_branch = 1'b1;
      end

      FORM_TB: begin
        family = F_TB;
        sub = {4'b0, instr[24]};
        src[0] = x_src(rd);
        src_reg = 3'b001;
        immediate[28:0] = {instr[31], instr[23:19], instr[18:5], taken, meta};
        cond_branch = 1'b1;
      end

      FORM_B: begin
        family = F_B;
        sub = {4'b0, instr[31]};
        if (instr[31])
          dst = x_dst(5'd30);
        immediate[34:0] = {instr[25:0], taken, meta};
      end

      FORM_BR: begin
        family = F_BR;
        sub = {3'b0, instr[22:21]};
        if (instr[22:21] == 2'b01)
          dst = x_dst(5'd30);
        src[0] = x_src(rn);
        src_reg = 3'b001;
        immediate[8:0] = {taken, meta};
      end

      FORM_LDST: begin
        family = F_LDST;
        sub = {vector, size, ls_opc};
        src[0] = xsp(rn);
        immediate[11:0] = instr[21:10];
        if (load) begin
          src_reg = 3'b001;
          if (!prefetch)
            dst = r_dst(vector, rd);
        end else begin
          src[1] = r_src(vector, rd);
          src_reg = 3'b011;
        end
      end

      FORM_LDSTI: begin
        family = F_LDSTI;
        sub = {vector, size, ls_opc};
        src[0] = xsp(rn);
        immediate[10:0] = {instr[11:10], instr[20:12]};
        if (load) begin
          src_reg = 3'b001;
          if (!prefetch)
            dst = r_dst(vector, rd);
          if (instr[10]) begin
            kind = CRACK_LOAD_WB;
            writeback = 1'b1;
          end
        end else begin
          src[1] = r_src(vector, rd);
          src_reg = 3'b011;
          if (instr[10])
            dst = xsp(rn);
        end
      end

      FORM_LDP: begin
        family = F_LDP;
        sub = {vector, instr[31:30], instr[22], 1'b0};
        src[0] = xsp(rn);
        immediate[8:0] = {instr[24:23], instr[21:15]};
        if (instr[22]) begin
          src_reg = 3'b001;
          dst = r_dst(vector, rd);
          kind = CRACK_PAIR;
          alt = r_dst(vector, rt2);
          writeback = instr[23];
        end else begin
          src[1] = r_src(vector, rd);
          src[2] = r_src(vector, rt2);
          src_reg = 3'b111;
          if (instr[23])
            dst = xsp(rn);
        end
      end

      FORM_LDM: begin
        family = F_LDM;
        sub = {instr[22], 2'b00, 2'b00};
        src[0] = xsp(rn);
        immediate[6:0] = {instr[30], instr[15:12], instr[11:10]};
        kind = CRACK_MULTI;
        writeback = instr[23];
        if (rm != 5'd31)
          alt = x_src(rm);
        if (instr[22]) begin
          src_reg = 3'b001;
          dst = v_reg(rd);
        end else begin
          src[1] = v_reg(rd);
          src_reg = 3'b011;
        end
      end

      FORM_FP_SAME: begin
        family = F_FP;
        sub = 5'd0;
        dst = v_reg(rd);
        src[0] = v_reg(rn);
        src[1] = v_reg(rm);
        src_reg = 3'b011;
        immediate[8:0] = {instr[30], instr[29], instr[23:22], instr[15:11]};
      end

      FORM_FP_TWO: begin
        family = F_FP;
        sub = 5'd1;
        dst = v_reg(rd);
        src[0] = v_reg(rn);
        src[1] = v_reg(rm);
        src_reg = 3'b011;
        immediate[5:0] = {instr[23:22], instr[15:12]};
      end

      FORM_FP_CMP: begin
        family = F_FP;
        sub = 5'd2;
        dst = REG_NZCV;
        flags = 1'b1;
        src[0] = v_reg(rn);
        src[1] = v_reg(rm);
        src_reg = instr[3] ? 3'b001 : 3'b011;
        immediate[3:0] = {instr[23:22], instr[4:3]};
      end

      FORM_FP_THREE: begin
        family = F_FP;
        sub = 5'd3;
        dst = v_reg(rd);
        src[0] = v_reg(rn);
        src[1] = v_reg(rm);
        src[2] = v_reg(ra);
        src_reg = 3'b111;
        immediate[3:0] = {instr[23:22], instr[21], instr[15]};
      end

      FORM_SVE_BIN: begin
        family = F_SVE_BIN;
        dst = v_reg(rd);
        src[0] = v_reg(rd);
        src[1] = v_reg(rn);
        src[2] = p_reg({1'b0, instr[12:10]});
        src_reg = 3'b111;
        immediate[6:0] = {instr[23:22], instr[20:16]};
      end

      FORM_SVE_PRFX: begin
        family = F_SVE_PRFX;
        dst = v_reg(rd);
        src[0] = v_reg(rn);
        src_reg = 3'b001;
      end

      FORM_SVE_LOG: begin
        family = F_SVE_LOG;
        dst = v_reg(rd);
        src[0] = v_reg(rn);
        src[1] = v_reg(rm);
        src_reg = 3'b011;
        immediate[1:0] = instr[23:22];
        move = (instr[23:22] == 2'b01) && (rn == rm);
      end

      FORM_SVE_PTRUE: begin
        family = F_SVE_PTRUE;
        immediate[6:0] = {instr[23:22], instr[9:5]};
        dst = p_reg(instr[3:0]);
        if (instr[16]) begin
          dst = REG_NZCV;
          flags = 1'b1;
          kind = CRACK_FLAGS;
          alt = p_reg(instr[3:0]);
        end
      end

      FORM_SVE_WHILE: begin
        family = F_SVE_WHILE;
        src[0] = x_src(rn);
        src[1] = x_src(rm);
        src_reg = 3'b011;
        immediate[5:0] = {instr[23:22], instr[12:10], instr[4]};
        dst = REG_NZCV;
        flags = 1'b1;
        kind = CRACK_FLAGS;
        alt = p_reg(instr[3:0]);
      end

      FORM_SVE_CMP: begin
        family = F_SVE_CMP;
        src[0] = v_reg(rn);
        src[1] = v_reg(rm);
        src[2] = p_reg({1'b0, instr[12:10]});
        src_reg = 3'b111;
        immediate[5:0] = {instr[23:22], instr[15:13], instr[4]};
        dst = REG_NZCV;
        flags = 1'b1;
        kind = CRACK_FLAGS;
        alt = p_reg(instr[3:0]);
      end

      default: begin
        immediate[31:0] = instr;
      end
    endcase
  end

  // Pack sources and immediate
  assign uop.family = family;
  assign uop.flags = flags;
  assign uop.sub = sub;
  assign uop.dst = dst;
  assign uop.src0 = src_reg[0] ? src_field(src[0]) : immediate[46:36];
  assign uop.src1 = src_reg[1] ? src_field(src[1]) : immediate[35:25];
  assign uop.src2 = src_reg[2] ? src_field(src[2]) : immediate[24:14];
  assign uop.src_reg = src_reg;
  assign uop.imm = immediate[13:0];
  assign uop.move = move;
  assign uop.cond_branch = cond_branch;

  assign crack.count = count;
  assign crack.kind = kind;
  assign crack.writeback = writeback;
  assign crack.alt = alt;

endmodule
