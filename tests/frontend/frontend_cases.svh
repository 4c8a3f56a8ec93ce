// Front-end bench cases

  localparam int CASES = 75;

  // One instruction of each decoded form and crack row, with its micro-ops
  function automatic void emit(input int id);
    case (id)
      // Fault: one micro-op whatever the bits
      0: begin
        slot_full(32'hDEADBEEF, 2'b10, 1'b1, 8'h5A);
        u(F_FAULT, 0, 5'd2, DNONE, 0, 0, 0, 0, {8'h5A, 1'b1, 32'hDEADBEEF});
      end
      74: begin
        slot_full(32'hA8C17BFD, 2'b01, 1'b0, 8'h00);
        u(F_FAULT, 0, 5'd1, DNONE, 0, 0, 0, 0, {8'h00, 1'b0, 32'hA8C17BFD});
      end

      // add x1, sp, #0x10, lsl #12
      1: begin
        slot({1'b1, 1'b0, 1'b0, 6'b100010, 1'b1, 12'h010, 5'd31, 5'd1});
        u(F_ADDI, 0, 5'b00100, DXSP(1), 1, XSP(31), 0, 0, {1'b1, 12'h010});
      end
      // subs x2, x2, #1
      2: begin
        slot(32'hF1000442);
        u(F_ADDI, 1, 5'b00111, DNZCV, 1, XSP(2), 0, 0, 13'd1);
        u(F_ADDI, 0, 5'b00111, DX(2), 1, XSP(2), 0, 0, 13'd1);
      end
      // cmp x3, #5
      3: begin
        slot({1'b1, 1'b1, 1'b1, 6'b100010, 1'b0, 12'd5, 5'd3, 5'd31});
        u(F_ADDI, 1, 5'b00111, DNZCV, 1, XSP(3), 0, 0, 13'd5);
      end

      // and x5, x6, #0xff
      4: begin
        slot({1'b1, 2'b00, 6'b100100, 1'b1, 6'd0, 6'd7, 5'd6, 5'd5});
        u(F_LOGI, 0, 5'b00100, DXSP(5), 1, X(6), 0, 0, {1'b1, 6'd0, 6'd7});
      end
      // ands x7, x8, #1
      5: begin
        slot({1'b1, 2'b11, 6'b100100, 1'b1, 6'd0, 6'd0, 5'd8, 5'd7});
        u(F_LOGI, 1, 5'b00111, DNZCV, 1, X(8), 0, 0, {1'b1, 12'd0});
        u(F_LOGI, 0, 5'b00111, DX(7), 1, X(8), 0, 0, {1'b1, 12'd0});
      end
      // tst w9, #1
      6: begin
        slot({1'b0, 2'b11, 6'b100100, 1'b0, 6'd0, 6'd0, 5'd9, 5'd31});
        u(F_LOGI, 1, 5'b00011, DNZCV, 1, X(9), 0, 0, 13'd0);
      end

      // movz x10, #0x1234, lsl #16
      7: begin
        slot({1'b1, 2'b10, 6'b100101, 2'b01, 16'h1234, 5'd10});
        u(F_MOVW, 0, 5'b00110, DX(10), 0, 0, 0, 0, {2'b01, 16'h1234});
      end
      // movk x10, #0xabcd, lsl #32
      8: begin
        slot({1'b1, 2'b11, 6'b100101, 2'b10, 16'habcd, 5'd10});
        u(F_MOVW, 0, 5'b00111, DX(10), 1, X(10), 0, 0, {2'b10, 16'habcd});
      end
      // movn w11, #3
      9: begin
        slot({1'b0, 2'b00, 6'b100101, 2'b00, 16'd3, 5'd11});
        u(F_MOVW, 0, 5'b00000, DX(11), 0, 0, 0, 0, {2'b00, 16'd3});
      end
      // Wide move with opc 01 is no form
      10: begin
        slot({1'b1, 2'b01, 6'b100101, 2'b00, 16'd3, 5'd11});
        u(F_OTHER, 0, 5'd0, DNONE, 0, 0, 0, 0, {1'b1, 2'b01, 6'b100101, 2'b00, 16'd3, 5'd11});
      end

      // adrp x12
      11: begin
        slot({1'b1, 2'b01, 5'b10000, 19'h00003, 5'd12});
        u(F_ADR, 0, 5'd1, DX(12), 0, 0, 0, 0, {19'h00003, 2'b01});
      end
      // adr x13, #-4
      12: begin
        slot({1'b0, 2'b00, 5'b10000, 19'h7ffff, 5'd13});
        u(F_ADR, 0, 5'd0, DX(13), 0, 0, 0, 0, {19'h7ffff, 2'b00});
      end

      // orr x1, x2, x3, lsl #4
      13: begin
        slot({1'b1, 2'b01, 5'b01010, 2'b00, 1'b0, 5'd3, 6'd4, 5'd2, 5'd1});
        u(F_LOGR, 0, 5'b01010, DX(1), 2, X(2), X(3), 0, {2'b00, 6'd4});
      end
      // mov x4, x5
      14: begin
        slot({1'b1, 2'b01, 5'b01010, 2'b00, 1'b0, 5'd5, 6'd0, 5'd31, 5'd4});
        uop(F_LOGR, 0, 5'b01010, DX(4), 2, X(5), X(31), 0, 0, 1'b1, 1'b0, 1'b0);
      end
      // mov w4, w5 is not eliminable
      15: begin
        slot({1'b0, 2'b01, 5'b01010, 2'b00, 1'b0, 5'd5, 6'd0, 5'd31, 5'd4});
        u(F_LOGR, 0, 5'b00010, DX(4), 2, X(31), X(5), 0, 0);
      end
      // ands x6, x7, x8
      16: begin
        slot({1'b1, 2'b11, 5'b01010, 2'b00, 1'b0, 5'd8, 6'd0, 5'd7, 5'd6});
        u(F_LOGR, 1, 5'b01110, DNZCV, 2, X(7), X(8), 0, 0);
        u(F_LOGR, 0, 5'b01110, DX(6), 2, X(7), X(8), 0, 0);
      end

      // add x1, x2, x3, lsl #2
      17: begin
        slot({1'b1, 1'b0, 1'b0, 5'b01011, 2'b00, 1'b0, 5'd3, 6'd2, 5'd2, 5'd1});
        u(F_ADDR, 0, 5'b00100, DX(1), 2, X(2), X(3), 0, {2'b00, 6'd2});
      end
      // cmp x4, x5
      18: begin
        slot({1'b1, 1'b1, 1'b1, 5'b01011, 2'b00, 1'b0, 5'd5, 6'd0, 5'd4, 5'd31});
        u(F_ADDR, 1, 5'b00111, DNZCV, 2, X(4), X(5), 0, 0);
      end
      // adds x6, x6, x7, asr #3
      19: begin
        slot({1'b1, 1'b0, 1'b1, 5'b01011, 2'b10, 1'b0, 5'd7, 6'd3, 5'd6, 5'd6});
        u(F_ADDR, 1, 5'b00101, DNZCV, 2, X(6), X(7), 0, {2'b10, 6'd3});
        u(F_ADDR, 0, 5'b00101, DX(6), 2, X(6), X(7), 0, {2'b10, 6'd3});
      end

      // add x1, sp, w2, uxtw #2
      20: begin
        slot({1'b1, 1'b0, 1'b0, 5'b01011, 2'b00, 1'b1, 5'd2, 3'b010, 3'b010, 5'd31, 5'd1});
        u(F_ADDX, 0, 5'b00100, DXSP(1), 2, XSP(31), X(2), 0, {3'b010, 3'b010});
      end
      // subs x3, sp, x4, uxtx
      21: begin
        slot({1'b1, 1'b1, 1'b1, 5'b01011, 2'b00, 1'b1, 5'd4, 3'b011, 3'b000, 5'd31, 5'd3});
        u(F_ADDX, 1, 5'b00111, DNZCV, 2, XSP(31), X(4), 0, {3'b011, 3'b000});
        u(F_ADDX, 0, 5'b00111, DX(3), 2, XSP(31), X(4), 0, {3'b011, 3'b000});
      end

      // adc x1, x2, x3
      22: begin
        slot({1'b1, 1'b0, 1'b0, 8'b11010000, 5'd3, 6'd0, 5'd2, 5'd1});
        u(F_ADC, 0, 5'b00100, DX(1), 3, X(2), X(3), NZCV, 0);
      end
      // sbcs w4, w5, w6
      23: begin
        slot({1'b0, 1'b1, 1'b1, 8'b11010000, 5'd6, 6'd0, 5'd5, 5'd4});
        u(F_ADC, 1, 5'b00011, DNZCV, 3, X(5), X(6), NZCV, 0);
        u(F_ADC, 0, 5'b00011, DX(4), 3, X(5), X(6), NZCV, 0);
      end

      // csel x1, x2, x3, ne
      24: begin
        slot({1'b1, 1'b0, 1'b0, 8'b11010100, 5'd3, 4'd1, 2'b00, 5'd2, 5'd1});
        u(F_CSEL, 0, 5'b01000, DX(1), 3, X(2), X(3), NZCV, 4'd1);
      end
      // csinc w7, w8, wzr, eq
      25: begin
        slot({1'b0, 1'b0, 1'b0, 8'b11010100, 5'd31, 4'd0, 2'b01, 5'd8, 5'd7});
        u(F_CSEL, 0, 5'b00001, DX(7), 3, X(8), X(31), NZCV, 4'd0);
      end

      // ccmp x1, x2, #4, ne
      26: begin
        slot({1'b1, 1'b1, 1'b1, 8'b11010010, 5'd2, 4'd1, 1'b0, 1'b0, 5'd1, 1'b0, 4'd4});
        u(F_CCMP, 1, 5'b00110, DNZCV, 3, X(1), X(2), NZCV, {4'd1, 4'd4});
      end
      // ccmp x1, #7, #2, eq
      27: begin
        slot({1'b1, 1'b1, 1'b1, 8'b11010010, 5'd7, 4'd0, 1'b1, 1'b0, 5'd1, 1'b0, 4'd2});
        u(F_CCMP, 1, 5'b00111, DNZCV, 2, X(1), NZCV, 0, {5'd7, 4'd0, 4'd2});
      end

      // madd x1, x2, x3, x4
      28: begin
        slot({1'b1, 2'b00, 5'b11011, 3'b000, 5'd3, 1'b0, 5'd4, 5'd2, 5'd1});
        u(F_DP3, 0, 5'b10000, DX(1), 3, X(2), X(3), X(4), 0);
      end
      // umsubl x5, w6, w7, x8
      29: begin
        slot({1'b1, 2'b00, 5'b11011, 3'b101, 5'd7, 1'b1, 5'd8, 5'd6, 5'd5});
        u(F_DP3, 0, 5'b11011, DX(5), 3, X(6), X(7), X(8), 0);
      end

      // udiv x1, x2, x3
      30: begin
        slot({1'b1, 1'b0, 1'b0, 8'b11010110, 5'd3, 6'b000010, 5'd2, 5'd1});
        u(F_DP12, 0, 5'b00010, DX(1), 2, X(2), X(3), 0, {5'd3, 6'b000010});
      end
      // rbit x1, x2
      31: begin
        slot({1'b1, 1'b1, 1'b0, 8'b11010110, 5'd0, 6'd0, 5'd2, 5'd1});
        u(F_DP12, 0, 5'b00011, DX(1), 1, X(2), 0, 0, 0);
      end

      // b.ne, cbnz x5, tbz w6 #3
      32: begin
        slot_full({8'b01010100, 19'd16, 1'b0, 4'd1}, 2'b00, 1'b1, 8'h33);
        uop(F_BCOND, 0, 5'd0, DNONE, 1, NZCV, 0, 0, {19'd16, 4'd1, 1'b1, 8'h33}, 1'b0, 1'b1, 1'b0);
      end
      33: begin
        slot_full({1'b1, 6'b011010, 1'b1, 19'h7fff0, 5'd5}, 2'b00, 1'b0, 8'hA5);
        uop(F_CB, 0, 5'b00011, DNONE, 1, X(5), 0, 0, {19'h7fff0, 1'b0, 8'hA5}, 1'b0, 1'b1, 1'b0);
      end
      34: begin
        slot_full({1'b0, 6'b011011, 1'b0, 5'd3, 14'h0123, 5'd6}, 2'b00, 1'b1, 8'h01);
        uop(F_TB, 0, 5'd0, DNONE, 1, X(6), 0, 0, {1'b0, 5'd3, 14'h0123, 1'b1, 8'h01}, 1'b0, 1'b1, 1'b0);
      end

      // bl, b, blr x7, ret
      35: begin
        slot_full({1'b1, 5'b00101, 26'h2abcdef}, 2'b00, 1'b1, 8'h77);
        u(F_B, 0, 5'd1, DX(30), 0, 0, 0, 0, {26'h2abcdef, 1'b1, 8'h77});
      end
      36: begin
        slot_full({1'b0, 5'b00101, 26'h0000100}, 2'b00, 1'b0, 8'h10);
        u(F_B, 0, 5'd0, DNONE, 0, 0, 0, 0, {26'h0000100, 1'b0, 8'h10});
      end
      37: begin
        slot_full({7'b1101011, 1'b0, 1'b0, 2'b01, 5'b11111, 6'd0, 5'd7, 5'd0}, 2'b00, 1'b1, 8'h42);
        u(F_BR, 0, 5'd1, DX(30), 1, X(7), 0, 0, {1'b1, 8'h42});
      end
      38: begin
        slot({7'b1101011, 1'b0, 1'b0, 2'b10, 5'b11111, 6'd0, 5'd30, 5'd0});
        u(F_BR, 0, 5'd2, DNONE, 1, X(30), 0, 0, 0);
      end

      // ldr x1, [x2, #8]; str q3, [sp, #16]; prfm [x4]; ldr d5, [x6]; str xzr, [x0]
      39: begin
        slot({2'b11, 3'b111, 1'b0, 2'b01, 2'b01, 12'd1, 5'd2, 5'd1});
        u(F_LDST, 0, 5'b01101, DX(1), 1, XSP(2), 0, 0, 12'd1);
      end
      40: begin
        slot({2'b00, 3'b111, 1'b1, 2'b01, 2'b10, 12'd1, 5'd31, 5'd3});
        u(F_LDST, 0, 5'b10010, DNONE, 2, XSP(31), V(3), 0, 12'd1);
      end
      41: begin
        slot({2'b11, 3'b111, 1'b0, 2'b01, 2'b10, 12'd0, 5'd4, 5'd0});
        u(F_LDST, 0, 5'b01110, DNONE, 1, XSP(4), 0, 0, 0);
      end
      42: begin
        slot({2'b11, 3'b111, 1'b1, 2'b01, 2'b01, 12'd0, 5'd6, 5'd5});
        u(F_LDST, 0, 5'b11101, DV(5), 1, XSP(6), 0, 0, 0);
      end
      43: begin
        slot({2'b11, 3'b111, 1'b0, 2'b01, 2'b00, 12'd0, 5'd0, 5'd31});
        u(F_LDST, 0, 5'b01100, DNONE, 2, XSP(0), X(31), 0, 0);
      end

      // ldr x3, [x1], #8
      44: begin
        slot(32'hF8408423);
        u(F_LDSTI, 0, 5'b01101, DX(3), 1, XSP(1), 0, 0, 11'h208);
        u(F_WB, 0, 5'd0, DXSP(1), 1, XSP(1), 0, 0, 11'h208);
      end
      // str x4, [sp, #-16]!
      45: begin
        slot({2'b11, 3'b111, 1'b0, 2'b00, 2'b00, 1'b0, 9'h1f0, 2'b11, 5'd31, 5'd4});
        u(F_LDSTI, 0, 5'b01100, DXSP(31), 2, XSP(31), X(4), 0, {2'b11, 9'h1f0});
      end
      // ldur x5, [x6, #-8]
      46: begin
        slot({2'b11, 3'b111, 1'b0, 2'b00, 2'b01, 1'b0, 9'h1f8, 2'b00, 5'd6, 5'd5});
        u(F_LDSTI, 0, 5'b01101, DX(5), 1, XSP(6), 0, 0, {2'b00, 9'h1f8});
      end
      // ldr q7, [x8], #16
      47: begin
        slot({2'b00, 3'b111, 1'b1, 2'b00, 2'b11, 1'b0, 9'd16, 2'b01, 5'd8, 5'd7});
        u(F_LDSTI, 0, 5'b10011, DV(7), 1, XSP(8), 0, 0, {2'b01, 9'd16});
        u(F_WB, 0, 5'd0, DXSP(8), 1, XSP(8), 0, 0, {2'b01, 9'd16});
      end

      // ldp x29, x30, [sp], #16
      48: begin
        slot(32'hA8C17BFD);
        u(F_LDP, 0, 5'b01010, DX(29), 1, XSP(31), 0, 0, 9'h082);
        u(F_LDP, 0, 5'b01011, DX(30), 1, XSP(31), 0, 0, 9'h082);
        u(F_WB, 0, 5'd1, DXSP(31), 1, XSP(31), 0, 0, 12'h482);
      end
      // ldp x1, x2, [x3, #16]
      49: begin
        slot({2'b10, 3'b101, 1'b0, 1'b0, 2'b10, 1'b1, 7'd2, 5'd2, 5'd3, 5'd1});
        u(F_LDP, 0, 5'b01010, DX(1), 1, XSP(3), 0, 0, {2'b10, 7'd2});
        u(F_LDP, 0, 5'b01011, DX(2), 1, XSP(3), 0, 0, {2'b10, 7'd2});
      end
      // stp x29, x30, [sp, #-16]!
      50: begin
        slot({2'b10, 3'b101, 1'b0, 1'b0, 2'b11, 1'b0, 7'h7e, 5'd30, 5'd31, 5'd29});
        u(F_LDP, 0, 5'b01000, DXSP(31), 3, XSP(31), X(29), X(30), {2'b11, 7'h7e});
      end
      // stp xzr, xzr, [x0]
      51: begin
        slot({2'b10, 3'b101, 1'b0, 1'b0, 2'b10, 1'b0, 7'd0, 5'd31, 5'd0, 5'd31});
        u(F_LDP, 0, 5'b01000, DNONE, 3, XSP(0), X(31), X(31), {2'b10, 7'd0});
      end
      // ldp q0, q1, [x2], #32
      52: begin
        slot({2'b10, 3'b101, 1'b1, 1'b0, 2'b01, 1'b1, 7'd1, 5'd1, 5'd2, 5'd0});
        u(F_LDP, 0, 5'b11010, DV(0), 1, XSP(2), 0, 0, {2'b01, 7'd1});
        u(F_LDP, 0, 5'b11011, DV(1), 1, XSP(2), 0, 0, {2'b01, 7'd1});
        u(F_WB, 0, 5'd1, DXSP(2), 1, XSP(2), 0, 0, {1'b1, 2'b10, 2'b01, 7'd1});
      end

      // ld4 {v0.16b-v3.16b}, [x0], #64
      53: begin
        slot({1'b0, 1'b1, 6'b001100, 1'b1, 1'b1, 1'b0, 5'd31, 4'b0000, 2'b00, 5'd0, 5'd0});
        for (int j = 0; j < 4; j++)
          u(F_LDM, 0, {1'b1, 2'(j), 2'b00}, DV(j), 1, XSP(0), 0, 0, {1'b1, 4'b0000, 2'b00});
        u(F_WB, 0, 5'd2, DXSP(0), 1, XSP(0), 0, 0, {1'b1, 4'b0000, 2'b00});
      end
      // st1 {v30.2d, v31.2d, v0.2d}, [x1], x5
      54: begin
        slot({1'b0, 1'b1, 6'b001100, 1'b1, 1'b0, 1'b0, 5'd5, 4'b0110, 2'b11, 5'd1, 5'd30});
        for (int j = 0; j < 3; j++)
          u(F_LDM, 0, {1'b0, 2'(j), 2'b00}, DNONE, 2, XSP(1), V((30 + j) % 32), 0, {1'b1, 4'b0110, 2'b11});
        u(F_WB, 0, 5'd3, DXSP(1), 2, XSP(1), X(5), 0, {1'b1, 4'b0110, 2'b11});
      end
      // ld1 {v2.4s}, [x3]
      55: begin
        slot({1'b0, 1'b1, 6'b001100, 1'b0, 1'b1, 1'b0, 5'd0, 4'b0111, 2'b10, 5'd3, 5'd2});
        u(F_LDM, 0, 5'b10000, DV(2), 1, XSP(3), 0, 0, {1'b1, 4'b0111, 2'b10});
      end
      // ld2 {v4.4h, v5.4h}, [x6], #16
      56: begin
        slot({1'b0, 1'b0, 6'b001100, 1'b1, 1'b1, 1'b0, 5'd31, 4'b1000, 2'b01, 5'd6, 5'd4});
        for (int j = 0; j < 2; j++)
          u(F_LDM, 0, {1'b1, 2'(j), 2'b00}, DV(4 + j), 1, XSP(6), 0, 0, {1'b0, 4'b1000, 2'b01});
        u(F_WB, 0, 5'd2, DXSP(6), 1, XSP(6), 0, 0, {1'b0, 4'b1000, 2'b01});
      end
      // ld1 {v28.2d-v31.2d}, [x9]
      72: begin
        slot({1'b0, 1'b0, 6'b001100, 1'b0, 1'b1, 1'b0, 5'd0, 4'b0010, 2'b11, 5'd9, 5'd28});
        for (int j = 0; j < 4; j++)
          u(F_LDM, 0, {1'b1, 2'(j), 2'b00}, DV(28 + j), 1, XSP(9), 0, 0, {1'b0, 4'b0010, 2'b11});
      end
      // ld3 {v31.4s, v0.4s, v1.4s}, [x10], #48
      73: begin
        slot({1'b0, 1'b1, 6'b001100, 1'b1, 1'b1, 1'b0, 5'd31, 4'b0100, 2'b10, 5'd10, 5'd31});
        for (int j = 0; j < 3; j++)
          u(F_LDM, 0, {1'b1, 2'(j), 2'b00}, DV((31 + j) % 32), 1, XSP(10), 0, 0, {1'b1, 4'b0100, 2'b10});
        u(F_WB, 0, 5'd2, DXSP(10), 1, XSP(10), 0, 0, {1'b1, 4'b0100, 2'b10});
      end

      // fadd v0.4s, v1.4s, v2.4s; fmul d0, d1, d2; fcmp d1, d2; fcmp d3, #0.0; fmadd d0, d1, d2, d3
      57: begin
        slot({1'b0, 1'b1, 1'b0, 5'b01110, 2'b00, 1'b1, 5'd2, 5'b11010, 1'b1, 5'd1, 5'd0});
        u(F_FP, 0, 5'd0, DV(0), 2, V(1), V(2), 0, {1'b1, 1'b0, 2'b00, 5'b11010});
      end
      58: begin
        slot({8'b00011110, 2'b01, 1'b1, 5'd2, 4'b0000, 2'b10, 5'd1, 5'd0});
        u(F_FP, 0, 5'd1, DV(0), 2, V(1), V(2), 0, {2'b01, 4'b0000});
      end
      59: begin
        slot({8'b00011110, 2'b01, 1'b1, 5'd2, 2'b00, 4'b1000, 5'd1, 2'b00, 3'b000});
        u(F_FP, 1, 5'd2, DNZCV, 2, V(1), V(2), 0, {2'b01, 2'b00});
      end
      60: begin
        slot({8'b00011110, 2'b01, 1'b1, 5'd0, 2'b00, 4'b1000, 5'd3, 2'b01, 3'b000});
        u(F_FP, 1, 5'd2, DNZCV, 1, V(3), 0, 0, {2'b01, 2'b01});
      end
      61: begin
        slot({8'b00011111, 2'b01, 1'b0, 5'd2, 1'b0, 5'd3, 5'd1, 5'd0});
        u(F_FP, 0, 5'd3, DV(0), 3, V(1), V(2), V(3), {2'b01, 1'b0, 1'b0});
      end

      // add z0.s, p1/m, z0.s, z5.s; movprfx z1, z2
      62: begin
        slot({8'b00000100, 2'b10, 1'b0, 5'b00000, 3'b000, 3'd1, 5'd5, 5'd0});
        u(F_SVE_BIN, 0, 5'd0, DV(0), 3, V(0), V(5), P(1), {2'b10, 5'b00000});
      end
      63: begin
        slot({22'b0000010000100000101111, 5'd2, 5'd1});
        u(F_SVE_PRFX, 0, 5'd0, DV(1), 1, V(2), 0, 0, 0);
      end
      // orr z3.d, z4.d, z5.d; mov z6.d, z7.d; and z8.d, z9.d, z9.d
      64: begin
        slot({8'b00000100, 2'b01, 1'b1, 5'd5, 6'b001100, 5'd4, 5'd3});
        u(F_SVE_LOG, 0, 5'd0, DV(3), 2, V(4), V(5), 0, 2'b01);
      end
      65: begin
        slot({8'b00000100, 2'b01, 1'b1, 5'd7, 6'b001100, 5'd7, 5'd6});
        uop(F_SVE_LOG, 0, 5'd0, DV(6), 2, V(7), V(7), 0, 2'b01, 1'b1, 1'b0, 1'b0);
      end
      66: begin
        slot({8'b00000100, 2'b00, 1'b1, 5'd9, 6'b001100, 5'd9, 5'd8});
        u(F_SVE_LOG, 0, 5'd0, DV(8), 2, V(9), V(9), 0, 2'b00);
      end
      // ptrue p2.s; ptrues p3.b, vl4
      67: begin
        slot({8'b00100101, 2'b10, 5'b01100, 1'b0, 6'b111000, 5'b11111, 1'b0, 4'd2});
        u(F_SVE_PTRUE, 0, 5'd0, DP(2), 0, 0, 0, 0, {2'b10, 5'b11111});
      end
      68: begin
        slot({8'b00100101, 2'b00, 5'b01100, 1'b1, 6'b111000, 5'b00100, 1'b0, 4'd3});
        u(F_SVE_PTRUE, 1, 5'd0, DNZCV, 0, 0, 0, 0, {2'b00, 5'b00100});
        u(F_SVE_PTRUE, 0, 5'd0, DP(3), 0, 0, 0, 0, {2'b00, 5'b00100});
      end
      // whilelo p0.s, x4, x3
      69: begin
        slot(32'h25A31C80);
        u(F_SVE_WHILE, 1, 5'd0, DNZCV, 2, X(4), X(3), 0, {2'b10, 3'b111, 1'b0});
        u(F_SVE_WHILE, 0, 5'd0, DP(0), 2, X(4), X(3), 0, {2'b10, 3'b111, 1'b0});
      end
      // cmpeq p1.s, p2/z, z3.s, z4.s
      70: begin
        slot({8'b00100100, 2'b10, 1'b0, 5'd4, 3'b101, 3'd2, 5'd3, 1'b0, 4'd1});
        u(F_SVE_CMP, 1, 5'd0, DNZCV, 3, V(3), V(4), P(2), {2'b10, 3'b101, 1'b0});
        u(F_SVE_CMP, 0, 5'd0, DP(1), 3, V(3), V(4), P(2), {2'b10, 3'b101, 1'b0});
      end
      // nop
      71: begin
        slot(32'hD503201F);
        u(F_OTHER, 0, 5'd0, DNONE, 0, 0, 0, 0, 32'hD503201F);
      end
      default: begin
      end
    endcase
  endfunction

  // Place a case in the next slot, opening a group when the last one is full
  function automatic void place(input int id);
    if (build_slot == FETCH_SLOTS) begin
      end_group();
      begin_group();
    end
    emit(id);
  endfunction

  // Every case in order, then a cracked instruction that does not fit the lanes left
  function automatic void decode_cases();
    begin_group();
    for (int id = 0; id < CASES; id++)
      place(id);
    end_group();
    begin_group();
    for (int k = 0; k < 7; k++)
      emit(71);
    emit(53);
    end_group();
    begin_group();
    for (int k = 0; k < 6; k++)
      emit(17);
    emit(48);
    emit(44);
    end_group();
  endfunction

  // Random cases, with invalid slots and short groups
  function automatic void random_cases(input int count);
    int placed;
    placed = 0;
    begin_group();
    while (placed < count) begin
      if (build_slot == FETCH_SLOTS) begin
        end_group();
        begin_group();
      end
      if ($urandom_range(99) < 10) begin
        skip_slot($urandom());
      end else begin
        emit($urandom_range(CASES - 1));
        placed++;
      end
    end
    while (build_slot < FETCH_SLOTS)
      skip_slot($urandom());
    end_group();
  endfunction

  // Full groups of single micro-op instructions
  function automatic void stream_cases(input int groups);
    int singles [14] = '{1, 4, 7, 9, 11, 13, 14, 17, 20, 22, 28, 39, 57, 62};
    for (int g = 0; g < groups; g++) begin
      begin_group();
      for (int k = 0; k < FETCH_SLOTS; k++)
        emit(singles[$urandom_range(13)]);
      end_group();
    end
  endfunction

  // Fused pairs and near misses, with the micro-ops for fusion on or off
  function automatic void fusion_cases();
    // Four pairs that fuse
    begin_group();
    slot({22'b0000010000100000101111, 5'd2, 5'd1});
    if (!fusion)
      u(F_SVE_PRFX, 0, 5'd0, DV(1), 1, V(2), 0, 0, 0);
    slot({8'b00000100, 2'b10, 1'b0, 5'b00000, 3'b000, 3'd0, 5'd3, 5'd1});
    if (fusion)
      uop(F_SVE_BIN, 0, 5'd0, DV(1), 3, V(2), V(3), P(0), {2'b10, 5'd0}, 1'b0, 1'b0, 1'b1);
    else
      u(F_SVE_BIN, 0, 5'd0, DV(1), 3, V(1), V(3), P(0), {2'b10, 5'd0});
    slot({1'b1, 1'b1, 1'b1, 6'b100010, 1'b0, 12'd5, 5'd4, 5'd31});
    if (!fusion)
      u(F_ADDI, 1, 5'b00111, DNZCV, 1, XSP(4), 0, 0, 13'd5);
    slot_full({8'b01010100, 19'h7fc00, 1'b0, 4'd0}, 2'b00, 1'b1, 8'h99);
    if (fusion)
      uop(F_BCOND, 1, 5'b11000, DNZCV, 1, XSP(4), 0, 0, {11'h400, 12'd5, 4'd0, 1'b1, 8'h99}, 1'b0, 1'b1, 1'b1);
    else
      uop(F_BCOND, 0, 5'd0, DNONE, 1, NZCV, 0, 0, {19'h7fc00, 4'd0, 1'b1, 8'h99}, 1'b0, 1'b1, 1'b0);
    slot({1'b1, 1'b1, 1'b1, 5'b01011, 2'b00, 1'b0, 5'd2, 6'd0, 5'd1, 5'd31});
    if (!fusion)
      u(F_ADDR, 1, 5'b00111, DNZCV, 2, X(1), X(2), 0, 0);
    slot_full({8'b01010100, 19'd2047, 1'b0, 4'b1011}, 2'b00, 1'b0, 8'h12);
    if (fusion)
      uop(F_BCOND, 1, 5'b11001, DNZCV, 2, X(1), X(2), 0, {12'h7ff, 4'b1011, 1'b0, 8'h12}, 1'b0, 1'b1, 1'b1);
    else
      uop(F_BCOND, 0, 5'd0, DNONE, 1, NZCV, 0, 0, {19'd2047, 4'b1011, 1'b0, 8'h12}, 1'b0, 1'b1, 1'b0);
    slot({1'b1, 2'b10, 5'b10000, 19'h12345, 5'd9});
    if (!fusion)
      u(F_ADR, 0, 5'd1, DX(9), 0, 0, 0, 0, {19'h12345, 2'b10});
    slot({1'b1, 1'b0, 1'b0, 6'b100010, 1'b0, 12'h123, 5'd9, 5'd9});
    if (fusion)
      uop(F_ADR, 0, 5'd1, DX(9), 0, 0, 0, 0, {12'h123, 1'b0, 19'h12345, 2'b10}, 1'b0, 1'b0, 1'b1);
    else
      u(F_ADDI, 0, 5'b00100, DXSP(9), 1, XSP(9), 0, 0, {1'b0, 12'h123});
    end_group();

    // MOVZ and MOVK, then near misses
    begin_group();
    slot({1'b1, 2'b10, 6'b100101, 2'b00, 16'd1, 5'd3});
    if (!fusion)
      u(F_MOVW, 0, 5'b00110, DX(3), 0, 0, 0, 0, {2'b00, 16'd1});
    slot({1'b1, 2'b11, 6'b100101, 2'b01, 16'd2, 5'd3});
    if (fusion)
      uop(F_MOVW, 0, 5'b00110, DX(3), 0, 0, 0, 0, {2'b01, 16'd2, 2'b00, 16'd1}, 1'b0, 1'b0, 1'b1);
    else
      u(F_MOVW, 0, 5'b00111, DX(3), 1, X(3), 0, 0, {2'b01, 16'd2});
    slot({1'b1, 2'b10, 6'b100101, 2'b00, 16'd1, 5'd4});
    u(F_MOVW, 0, 5'b00110, DX(4), 0, 0, 0, 0, {2'b00, 16'd1});
    slot({1'b1, 2'b11, 6'b100101, 2'b01, 16'd2, 5'd5});
    u(F_MOVW, 0, 5'b00111, DX(5), 1, X(5), 0, 0, {2'b01, 16'd2});
    slot({1'b1, 1'b1, 1'b1, 6'b100010, 1'b0, 12'd1, 5'd1, 5'd31});
    u(F_ADDI, 1, 5'b00111, DNZCV, 1, XSP(1), 0, 0, 13'd1);
    slot_full({8'b01010100, 19'h00800, 1'b0, 4'd1}, 2'b00, 1'b0, 8'h00);
    uop(F_BCOND, 0, 5'd0, DNONE, 1, NZCV, 0, 0, {19'h00800, 4'd1, 1'b0, 8'h00}, 1'b0, 1'b1, 1'b0);
    slot({22'b0000010000100000101111, 5'd2, 5'd1});
    u(F_SVE_PRFX, 0, 5'd0, DV(1), 1, V(2), 0, 0, 0);
    slot({8'b00000100, 2'b10, 1'b0, 5'b00000, 3'b000, 3'd0, 5'd1, 5'd1});
    u(F_SVE_BIN, 0, 5'd0, DV(1), 3, V(1), V(1), P(0), {2'b10, 5'd0});
    end_group();

    // A MOVK after a fused pair, a shifted compare and a pair across two groups
    begin_group();
    slot({1'b1, 2'b10, 6'b100101, 2'b00, 16'd7, 5'd1});
    if (!fusion)
      u(F_MOVW, 0, 5'b00110, DX(1), 0, 0, 0, 0, {2'b00, 16'd7});
    slot({1'b1, 2'b11, 6'b100101, 2'b01, 16'd8, 5'd1});
    if (fusion)
      uop(F_MOVW, 0, 5'b00110, DX(1), 0, 0, 0, 0, {2'b01, 16'd8, 2'b00, 16'd7}, 1'b0, 1'b0, 1'b1);
    else
      u(F_MOVW, 0, 5'b00111, DX(1), 1, X(1), 0, 0, {2'b01, 16'd8});
    slot({1'b1, 2'b11, 6'b100101, 2'b10, 16'd9, 5'd1});
    u(F_MOVW, 0, 5'b00111, DX(1), 1, X(1), 0, 0, {2'b10, 16'd9});
    slot({1'b1, 2'b00, 5'b10000, 19'h00001, 5'd2});
    if (!fusion)
      u(F_ADR, 0, 5'd1, DX(2), 0, 0, 0, 0, {19'h00001, 2'b00});
    slot({1'b1, 1'b0, 1'b0, 6'b100010, 1'b1, 12'd1, 5'd2, 5'd2});
    if (fusion)
      uop(F_ADR, 0, 5'd1, DX(2), 0, 0, 0, 0, {12'd1, 1'b1, 19'h00001, 2'b00}, 1'b0, 1'b0, 1'b1);
    else
      u(F_ADDI, 0, 5'b00100, DXSP(2), 1, XSP(2), 0, 0, {1'b1, 12'd1});
    slot({1'b1, 1'b1, 1'b1, 5'b01011, 2'b00, 1'b0, 5'd2, 6'd1, 5'd1, 5'd31});
    u(F_ADDR, 1, 5'b00111, DNZCV, 2, X(1), X(2), 0, {2'b00, 6'd1});
    slot_full({8'b01010100, 19'd4, 1'b0, 4'd0}, 2'b00, 1'b0, 8'h01);
    uop(F_BCOND, 0, 5'd0, DNONE, 1, NZCV, 0, 0, {19'd4, 4'd0, 1'b0, 8'h01}, 1'b0, 1'b1, 1'b0);
    slot({1'b1, 2'b10, 6'b100101, 2'b00, 16'd5, 5'd6});
    u(F_MOVW, 0, 5'b00110, DX(6), 0, 0, 0, 0, {2'b00, 16'd5});
    end_group();

    // Near misses on the fields
    begin_group();
    slot({1'b1, 2'b11, 6'b100101, 2'b01, 16'd6, 5'd6});
    u(F_MOVW, 0, 5'b00111, DX(6), 1, X(6), 0, 0, {2'b01, 16'd6});
    slot({1'b1, 1'b1, 1'b1, 6'b100010, 1'b1, 12'd1, 5'd1, 5'd31});
    u(F_ADDI, 1, 5'b00111, DNZCV, 1, XSP(1), 0, 0, {1'b1, 12'd1});
    slot_full({8'b01010100, 19'd8, 1'b0, 4'd0}, 2'b00, 1'b1, 8'h02);
    uop(F_BCOND, 0, 5'd0, DNONE, 1, NZCV, 0, 0, {19'd8, 4'd0, 1'b1, 8'h02}, 1'b0, 1'b1, 1'b0);
    slot({1'b1, 1'b0, 1'b0, 6'b100010, 1'b0, 12'd1, 5'd9, 5'd9});
    u(F_ADDI, 0, 5'b00100, DXSP(9), 1, XSP(9), 0, 0, {1'b0, 12'd1});
    slot({1'b1, 2'b00, 5'b10000, 19'h00002, 5'd31});
    u(F_ADR, 0, 5'd1, DNONE, 0, 0, 0, 0, {19'h00002, 2'b00});
    slot({1'b1, 1'b0, 1'b0, 6'b100010, 1'b0, 12'd2, 5'd31, 5'd31});
    u(F_ADDI, 0, 5'b00100, DXSP(31), 1, XSP(31), 0, 0, {1'b0, 12'd2});
    slot({1'b0, 2'b10, 6'b100101, 2'b00, 16'd1, 5'd7});
    u(F_MOVW, 0, 5'b00010, DX(7), 0, 0, 0, 0, {2'b00, 16'd1});
    slot({1'b1, 2'b11, 6'b100101, 2'b01, 16'd2, 5'd7});
    u(F_MOVW, 0, 5'b00111, DX(7), 1, X(7), 0, 0, {2'b01, 16'd2});
    end_group();

    // Slots that are not adjacent, then pairs after an invalid slot
    begin_group();
    slot({1'b1, 2'b10, 6'b100101, 2'b00, 16'd1, 5'd8});
    u(F_MOVW, 0, 5'b00110, DX(8), 0, 0, 0, 0, {2'b00, 16'd1});
    skip_slot(32'h0);
    slot({1'b1, 2'b11, 6'b100101, 2'b01, 16'd2, 5'd8});
    u(F_MOVW, 0, 5'b00111, DX(8), 1, X(8), 0, 0, {2'b01, 16'd2});
    slot({1'b1, 1'b1, 1'b1, 6'b100010, 1'b0, 12'd3, 5'd3, 5'd31});
    if (!fusion)
      u(F_ADDI, 1, 5'b00111, DNZCV, 1, XSP(3), 0, 0, 13'd3);
    slot_full({8'b01010100, 19'd3, 1'b0, 4'd1}, 2'b00, 1'b0, 8'h03);
    if (fusion)
      uop(F_BCOND, 1, 5'b11000, DNZCV, 1, XSP(3), 0, 0, {11'd3, 12'd3, 4'd1, 1'b0, 8'h03}, 1'b0, 1'b1, 1'b1);
    else
      uop(F_BCOND, 0, 5'd0, DNONE, 1, NZCV, 0, 0, {19'd3, 4'd1, 1'b0, 8'h03}, 1'b0, 1'b1, 1'b0);
    slot({1'b1, 2'b01, 5'b10000, 19'h00004, 5'd10});
    if (!fusion)
      u(F_ADR, 0, 5'd1, DX(10), 0, 0, 0, 0, {19'h00004, 2'b01});
    slot({1'b1, 1'b0, 1'b0, 6'b100010, 1'b0, 12'd2, 5'd10, 5'd10});
    if (fusion)
      uop(F_ADR, 0, 5'd1, DX(10), 0, 0, 0, 0, {12'd2, 1'b0, 19'h00004, 2'b01}, 1'b0, 1'b0, 1'b1);
    else
      u(F_ADDI, 0, 5'b00100, DXSP(10), 1, XSP(10), 0, 0, {1'b0, 12'd2});
    slot(32'hD503201F);
    u(F_OTHER, 0, 5'd0, DNONE, 0, 0, 0, 0, 32'hD503201F);
    end_group();
  endfunction
