// Form and micro-op count predecode
module hy_predecode
  import hy_frontend_pkg::*;
(
  input  logic [31:10] instr,
  input  logic [4:0]   rd,
  input  logic [1:0]   fault,
  output form_e        form,
  output logic [2:0]   count
);

  logic  result_written;
  logic  writeback_pair;

  assign form = form_of(instr, rd, fault);
  assign result_written = (rd != 5'd31);
  assign writeback_pair = instr[23];

  always_comb begin
    count = 3'd1;
    case (form)
      FORM_ADDI,
      FORM_ADDR,
      FORM_ADDX,
      FORM_ADC:
        count = (instr[29] && result_written) ? 3'd2 : 3'd1;
      FORM_LOGI,
      FORM_LOGR:
        count = ((instr[30:29] == 2'b11) && result_written) ? 3'd2 : 3'd1;
      FORM_SVE_PTRUE:
        count = instr[16] ? 3'd2 : 3'd1;
      FORM_SVE_WHILE,
      FORM_SVE_CMP:
        count = 3'd2;
      FORM_LDSTI:
        count = (is_load(instr[26], instr[23:22]) && instr[10]) ? 3'd2 : 3'd1;
      FORM_LDP:
        count = instr[22] ? (writeback_pair ? 3'd3 : 3'd2) : 3'd1;
      FORM_LDM:
        count = ldm_registers(instr[15:12]) + {2'b0, instr[23]};
      default:
        count = 3'd1;
    endcase
  end

endmodule
