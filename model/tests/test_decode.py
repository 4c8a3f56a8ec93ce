"""Each row of the decoded-forms table on hand-assembled words."""

import pytest

from hylia import asm
from hylia.decode import build_uop, decode, slot_uops
from hylia.fields import (CLS_INT, CLS_NONE, CLS_PRED, CLS_VEC, FAMILIES, FetchSlot, func_code,
                          source_field)

INT, VEC, PRED = CLS_INT, CLS_VEC, CLS_PRED
ZR = (CLS_NONE, 31)
NZCV = (PRED, 16)
BRANCH = (1 << 8) | 0x3C


def x(n):
    return (INT, n)


def v(n):
    return (VEC, n)


def p(n):
    return (PRED, n)


# Words that the A64 encoding gives for well-known instructions
KNOWN_WORDS = [
    (asm.add_imm(0, 1, 1), 0x91000420),
    (asm.mov_reg(0, 1), 0xAA0103E0),
    (asm.ret(), 0xD65F03C0),
    (asm.blr(8), 0xD63F0100),
    (asm.br(16), 0xD61F0200),
    (asm.ldp(29, 30, asm.SP, 16, asm.PAIR_POST), 0xA8C17BFD),
    (asm.stp(29, 30, asm.SP, -16, asm.PAIR_PRE), 0xA9BF7BFD),
    (asm.subs_imm(2, 2, 1), 0xF1000442),
    (asm.cmp_imm(0, 0), 0xF100001F),
    (asm.b_cond(1, 0), 0x54000001),
    (asm.ldr_uimm(0, 1), 0xF9400020),
    (asm.str_uimm(0, asm.SP, 1), 0xF90007E0),
    (asm.ldr_post(3, 1, 8), 0xF8408423),
    (asm.b(0, link=1), 0x94000000),
    (asm.b(0), 0x14000000),
    (asm.cb(0, 0), 0xB4000000),
    (asm.movz(0, 1), 0xD2800020),
    (asm.adrp(0, 0), 0x90000000),
    (asm.ptrue(0, size=0), 0x2518E3E0),
    (asm.movprfx(0, 1), 0x0420BC20),
    (asm.ld4_post(0, 0), 0x4CDF0800),
    (asm.NOP, 0xD503201F),
]


@pytest.mark.parametrize("word, expected", KNOWN_WORDS)
def test_assembler_words(word, expected):
    assert word == expected


def expect(instr, family, sub, dst, sources, imm, flags=0, cond_branch=0, move=0, taken=1, meta=0x3C):
    """Check the single micro-op of a form, including how its immediate is spread."""
    uops = slot_uops(FetchSlot(instr, 1, taken, 0, meta))
    assert len(uops) == 1, f"{len(uops)} micro-ops"
    uop = uops[0]
    assert FAMILIES[uop.func >> 6] == family
    assert uop.func == func_code(FAMILIES.index(family), flags, sub)
    assert (uop.dst_cls, uop.dst_tag) == (dst if dst else (0, 0))
    assert uop.src_reg == [1] * len(sources) + [0] * (3 - len(sources))
    for number, register in enumerate(sources):
        assert uop.src[number] == source_field(*register)
    assert uop.cond_branch == cond_branch
    assert uop.move == move
    spread = uop.imm
    for index, number in enumerate([n for n in (2, 1, 0) if n >= len(sources)]):
        spread |= uop.src[number] << (14 + 11 * index)
    assert spread == imm
    return uop


def test_fault():
    uops = slot_uops(FetchSlot(0x12345678, 1, 1, 2, 0xA5))
    assert len(uops) == 1
    assert uops[0].func == func_code(FAMILIES.index("F_FAULT"), 0, 2)
    spread = uops[0].imm | (uops[0].src[2] << 14) | (uops[0].src[1] << 25) | (uops[0].src[0] << 36)
    assert spread == (0xA5 << 33) | (1 << 32) | 0x12345678
    assert uops[0].src_reg == [0, 0, 0]
    assert uops[0].dst_cls == CLS_NONE


def test_fault_on_any_word():
    assert decode(asm.subs_imm(2, 2, 1), fault=1).ops[0].family == FAMILIES.index("F_FAULT")


def test_invalid_slot():
    assert slot_uops(FetchSlot(asm.add_imm(0, 1, 1), 0)) == []


def test_addi():
    expect(asm.add_imm(0, 1, 1), "F_ADDI", 0b100, x(0), [x(1)], 1)
    expect(asm.add_imm(31, 31, 16, shift=1), "F_ADDI", 0b100, x(31), [x(31)], (1 << 12) | 16)
    expect(asm.sub_imm(3, 4, 5, sf=0), "F_ADDI", 0b010, x(3), [x(4)], 5)


def test_logi():
    expect(asm.log_imm(0b00, 2, 3, n=1, immr=5, imms=7), "F_LOGI", 0b100, x(2), [x(3)], (1 << 12) | (5 << 6) | 7)
    expect(asm.log_imm(0b01, 31, 31, n=0, immr=1, imms=2), "F_LOGI", 0b101, x(31), [ZR], (1 << 6) | 2)


def test_movw():
    expect(asm.movz(5, 0x1234, hw=1), "F_MOVW", 0b110, x(5), [], (1 << 16) | 0x1234)
    expect(asm.movk(5, 0xFFFF, hw=3), "F_MOVW", 0b111, x(5), [x(5)], (3 << 16) | 0xFFFF)
    expect(asm.movn(6, 1, sf=0), "F_MOVW", 0b000, x(6), [], 1)
    expect(asm.movz(31, 7), "F_MOVW", 0b110, None, [], 7)
    expect(asm.movk(31, 7), "F_MOVW", 0b111, None, [ZR], 7)


def test_adr():
    expect(asm.adrp(7, 0x12345), "F_ADR", 1, x(7), [], 0x12345)
    expect(asm.adr(7, -4), "F_ADR", 0, x(7), [], (-4) & 0x1FFFFF)


def test_logr():
    expect(asm.log_reg(0b10, 1, 2, 3, imm6=4), "F_LOGR", 0b1100, x(1), [x(2), x(3)], 4)
    expect(asm.log_reg(0b00, 1, 2, 3, shift=3, imm6=63, n=1), "F_LOGR", 0b1001, x(1), [x(2), x(3)], (3 << 6) | 63)
    expect(asm.mov_reg(4, 9), "F_LOGR", 0b1010, x(4), [x(9), ZR], 0, move=1)
    expect(asm.mov_reg(4, 9, sf=0), "F_LOGR", 0b0010, x(4), [ZR, x(9)], 0)


def test_addr():
    expect(asm.sub_reg(1, 2, 3, shift=1, imm6=3), "F_ADDR", 0b110, x(1), [x(2), x(3)], (1 << 6) | 3)
    expect(asm.add_reg(31, 31, 3), "F_ADDR", 0b100, None, [ZR, x(3)], 0)


def test_addx():
    expect(asm.add_ext(1, 31, 3, option=0b010, imm3=2), "F_ADDX", 0b100, x(1), [x(31), x(3)], (2 << 3) | 2)
    expect(asm.add_ext(31, 31, 3), "F_ADDX", 0b100, x(31), [x(31), x(3)], 0b011 << 3)


def test_adc():
    expect(asm.adc(1, 2, 3), "F_ADC", 0b100, x(1), [x(2), x(3), NZCV], 0)
    expect(asm.adc(1, 2, 3, op=1, sf=0), "F_ADC", 0b010, x(1), [x(2), x(3), NZCV], 0)


def test_csel():
    expect(asm.csel(1, 2, 3, 0, op2=1), "F_CSEL", 0b1001, x(1), [x(2), x(3), NZCV], 0)
    expect(asm.csel(1, 2, 3, 1, op=1), "F_CSEL", 0b1100, x(1), [x(2), x(3), NZCV], 1)


def test_ccmp():
    expect(asm.ccmp_reg(1, 2, 4, 1), "F_CCMP", 0b110, NZCV, [x(1), x(2), NZCV], (1 << 4) | 4, flags=1)
    expect(asm.ccmp_imm(1, 17, 4, 1), "F_CCMP", 0b111, NZCV, [x(1), NZCV], (17 << 8) | (1 << 4) | 4, flags=1)


def test_dp3():
    expect(asm.madd(1, 2, 3, 4), "F_DP3", 0b10000, x(1), [x(2), x(3), x(4)], 0)
    expect(asm.madd(1, 2, 3, 4, o0=1), "F_DP3", 0b10001, x(1), [x(2), x(3), x(4)], 0)
    expect(asm.madd(1, 2, 3, 31, op31=0b110), "F_DP3", 0b11100, x(1), [x(2), x(3), ZR], 0)


def test_dp12():
    expect(asm.dp2(1, 2, 3, 0b000010), "F_DP12", 0b10, x(1), [x(2), x(3)], (3 << 6) | 2)
    expect(asm.dp1(1, 2, 0), "F_DP12", 0b11, x(1), [x(2)], 0)


def test_bcond():
    expect(asm.b_cond(1, 2), "F_BCOND", 0, None, [NZCV], (2 << 13) | (1 << 9) | BRANCH, cond_branch=1)
    expect(asm.b_cond(14, -1), "F_BCOND", 0, None, [NZCV], (0x7FFFF << 13) | (14 << 9) | BRANCH, cond_branch=1)


def test_bcond_with_bit_4_is_other():
    assert decode(asm.b_cond(1, 2) | 0x10).family == FAMILIES.index("F_OTHER")


def test_cb():
    expect(asm.cb(3, -1, nonzero=1, sf=0), "F_CB", 0b01, None, [x(3)], (0x7FFFF << 9) | BRANCH, cond_branch=1)
    expect(asm.cb(31, 5), "F_CB", 0b10, None, [ZR], (5 << 9) | BRANCH, cond_branch=1)


def test_tb():
    expect(asm.tb(5, 37, 3), "F_TB", 0, None, [x(5)], (1 << 28) | (5 << 23) | (3 << 9) | BRANCH, cond_branch=1)
    expect(asm.tb(5, 2, -2, nonzero=1), "F_TB", 1, None, [x(5)], (2 << 23) | (0x3FFE << 9) | BRANCH,
           cond_branch=1)


def test_b():
    expect(asm.b(100, link=1), "F_B", 1, x(30), [], (100 << 9) | BRANCH)
    expect(asm.b(-1), "F_B", 0, None, [], (0x3FFFFFF << 9) | BRANCH)


def test_br():
    expect(asm.blr(8), "F_BR", 1, x(30), [x(8)], BRANCH)
    expect(asm.ret(), "F_BR", 2, None, [x(30)], BRANCH)
    expect(asm.br(31), "F_BR", 0, None, [ZR], BRANCH)


def test_ldst():
    expect(0xF9400020, "F_LDST", 0b01101, x(0), [x(1)], 0)
    expect(0xF90007E0, "F_LDST", 0b01100, None, [x(31), x(0)], 1)
    expect(asm.ldst_uimm(0, 1, 0b11, 3, 4, 2), "F_LDST", 0b10011, v(3), [x(4)], 2)
    expect(asm.ldst_uimm(3, 0, 0b10, 3, 4, 2), "F_LDST", 0b01110, None, [x(4)], 2)
    expect(asm.ldst_uimm(2, 0, 0b10, 3, 4, 2), "F_LDST", 0b01010, x(3), [x(4)], 2)
    expect(asm.ldst_uimm(0, 1, 0b10, 3, 4, 2), "F_LDST", 0b10010, None, [x(4), v(3)], 2)
    expect(asm.ldst_uimm(3, 0, 0b01, 31, 4, 2), "F_LDST", 0b01101, None, [x(4)], 2)


def test_ldsti_without_writeback():
    expect(asm.ldst_imm9(3, 0, 1, 3, 4, -8, asm.UNSCALED), "F_LDSTI", 0b01101, x(3), [x(4)], 0x1F8)
    expect(asm.ldst_imm9(3, 0, 1, 3, 4, 8, asm.UNPRIVILEGED), "F_LDSTI", 0b01101, x(3), [x(4)], (2 << 9) | 8)
    expect(asm.ldst_imm9(3, 0, 0, 3, 4, 8, asm.UNSCALED), "F_LDSTI", 0b01100, None, [x(4), x(3)], 8)


def test_ldsti_store_with_writeback():
    expect(asm.str_pre(3, 31, -16), "F_LDSTI", 0b01100, x(31), [x(31), x(3)], (3 << 9) | 0x1F0)


def test_ldp_store():
    expect(asm.stp(29, 30, 31, -16, asm.PAIR_PRE), "F_LDP", 0b01000, x(31), [x(31), x(29), x(30)],
           (3 << 7) | 0x7E)
    expect(asm.stp(1, 2, 3, 16), "F_LDP", 0b01000, None, [x(3), x(1), x(2)], (2 << 7) | 2)


def test_ldm_single_register():
    expect(asm.ldst_multiple(1, 0b0111, 2, 3, q=1, size=0), "F_LDM", 0b10000, v(2), [x(3)], (1 << 6) | (7 << 2))


def test_fp():
    expect(asm.simd_three_same(1, 2, 3, opcode=0b11010, size=0), "F_FP", 0, v(1), [v(2), v(3)], (1 << 8) | 0b11010)
    expect(asm.simd_three_same(1, 2, 3, opcode=0b00011, size=2, q=0, u=1), "F_FP", 0, v(1), [v(2), v(3)],
           (1 << 7) | (2 << 5) | 0b00011)
    expect(asm.fp_two_source(1, 2, 3), "F_FP", 1, v(1), [v(2), v(3)], (1 << 4) | 2)
    expect(asm.fcmp(1, 2), "F_FP", 2, NZCV, [v(1), v(2)], 1 << 2, flags=1)
    expect(asm.fcmp(1, 0, zero=1, signal=1), "F_FP", 2, NZCV, [v(1)], (1 << 2) | 3, flags=1)
    expect(asm.fp_three_source(1, 2, 3, 4, ptype=0, o1=1, o0=1), "F_FP", 3, v(1), [v(2), v(3), v(4)], 3)


def test_sve():
    expect(asm.sve_binary(1, 2, 5), "F_SVE_BIN", 0, v(1), [v(1), v(5), p(2)], 3 << 5)
    expect(asm.sve_binary(1, 7, 5, opc=0b00010, size=1), "F_SVE_BIN", 0, v(1), [v(1), v(5), p(7)], (1 << 5) | 2)
    expect(0x0420BC20, "F_SVE_PRFX", 0, v(0), [v(1)], 0)
    expect(asm.sve_logical(1, 2, 3), "F_SVE_LOG", 0, v(1), [v(2), v(3)], 1)
    expect(asm.sve_logical(1, 2, 2, opc=0b00), "F_SVE_LOG", 0, v(1), [v(2), v(2)], 0)
    expect(asm.sve_mov(1, 2), "F_SVE_LOG", 0, v(1), [v(2), v(2)], 1, move=1)
    expect(0x2518E3E0, "F_SVE_PTRUE", 0, p(0), [], 31)
    expect(asm.ptrue(15, pattern=3, size=2), "F_SVE_PTRUE", 0, p(15), [], (2 << 5) | 3)


def test_predicated_movprfx_is_other():
    word = asm.movprfx_predicated(1, 2, 3)
    expect(word, "F_OTHER", 0, None, [], word)


def test_other():
    expect(asm.NOP, "F_OTHER", 0, None, [], asm.NOP)
    expect(0, "F_OTHER", 0, None, [], 0)


def test_immediates_fit_every_form():
    import random
    rng = random.Random(5)
    for _ in range(20000):
        word = rng.randrange(1 << 32)
        for op in decode(word, 0, rng.randrange(2), rng.randrange(256)).ops:
            build_uop(op)
