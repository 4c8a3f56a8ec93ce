"""A64 instruction words for the forms that the block decodes."""

SP = 31
XZR = 31

CONDITIONS = {"eq": 0, "ne": 1, "hs": 2, "lo": 3, "mi": 4, "pl": 5, "vs": 6, "vc": 7,
              "hi": 8, "ls": 9, "ge": 10, "lt": 11, "gt": 12, "le": 13, "al": 14}


def _field(value, width, name="field"):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit {width} bits")
    return value


def _signed(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"offset {value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


# Integer data processing
def add_imm(rd, rn, imm12, shift=0, sf=1, op=0, s=0):
    return (sf << 31) | (op << 30) | (s << 29) | (0b100010 << 23) | (shift << 22) \
        | (_field(imm12, 12) << 10) | (rn << 5) | rd


def sub_imm(rd, rn, imm12, shift=0, sf=1):
    return add_imm(rd, rn, imm12, shift, sf, op=1)


def subs_imm(rd, rn, imm12, shift=0, sf=1):
    return add_imm(rd, rn, imm12, shift, sf, op=1, s=1)


def cmp_imm(rn, imm12, shift=0, sf=1):
    return add_imm(XZR, rn, imm12, shift, sf, op=1, s=1)


def cmn_imm(rn, imm12, shift=0, sf=1):
    return add_imm(XZR, rn, imm12, shift, sf, op=0, s=1)


def log_imm(opc, rd, rn, n=1, immr=0, imms=0, sf=1):
    return (sf << 31) | (opc << 29) | (0b100100 << 23) | (n << 22) | (_field(immr, 6) << 16) \
        | (_field(imms, 6) << 10) | (rn << 5) | rd


def movw(opc, rd, imm16, hw=0, sf=1):
    return (sf << 31) | (opc << 29) | (0b100101 << 23) | (hw << 21) | (_field(imm16, 16) << 5) | rd


def movz(rd, imm16, hw=0, sf=1):
    return movw(0b10, rd, imm16, hw, sf)


def movk(rd, imm16, hw=0, sf=1):
    return movw(0b11, rd, imm16, hw, sf)


def movn(rd, imm16, hw=0, sf=1):
    return movw(0b00, rd, imm16, hw, sf)


def adr(rd, offset, page=0):
    value = _signed(offset, 21)
    return (page << 31) | ((value & 3) << 29) | (0b10000 << 24) | ((value >> 2) << 5) | rd


def adrp(rd, pages):
    return adr(rd, pages, page=1)


def log_reg(opc, rd, rn, rm, shift=0, imm6=0, n=0, sf=1):
    return (sf << 31) | (opc << 29) | (0b01010 << 24) | (shift << 22) | (n << 21) | (rm << 16) \
        | (_field(imm6, 6) << 10) | (rn << 5) | rd


def orr_reg(rd, rn, rm, shift=0, imm6=0, sf=1):
    return log_reg(0b01, rd, rn, rm, shift, imm6, 0, sf)


def mov_reg(rd, rm, sf=1):
    return orr_reg(rd, XZR, rm, sf=sf)


def ands_reg(rd, rn, rm, shift=0, imm6=0, sf=1):
    return log_reg(0b11, rd, rn, rm, shift, imm6, 0, sf)


def add_reg(rd, rn, rm, shift=0, imm6=0, sf=1, op=0, s=0):
    return (sf << 31) | (op << 30) | (s << 29) | (0b01011 << 24) | (shift << 22) | (rm << 16) \
        | (_field(imm6, 6) << 10) | (rn << 5) | rd


def sub_reg(rd, rn, rm, shift=0, imm6=0, sf=1):
    return add_reg(rd, rn, rm, shift, imm6, sf, op=1)


def cmp_reg(rn, rm, shift=0, imm6=0, sf=1):
    return add_reg(XZR, rn, rm, shift, imm6, sf, op=1, s=1)


def cmn_reg(rn, rm, shift=0, imm6=0, sf=1):
    return add_reg(XZR, rn, rm, shift, imm6, sf, op=0, s=1)


def add_ext(rd, rn, rm, option=0b011, imm3=0, sf=1, op=0, s=0):
    return (sf << 31) | (op << 30) | (s << 29) | (0b01011 << 24) | (1 << 21) | (rm << 16) \
        | (option << 13) | (imm3 << 10) | (rn << 5) | rd


def adc(rd, rn, rm, sf=1, op=0, s=0):
    return (sf << 31) | (op << 30) | (s << 29) | (0b11010000 << 21) | (rm << 16) | (rn << 5) | rd


def adcs(rd, rn, rm, sf=1):
    return adc(rd, rn, rm, sf, 0, 1)


def csel(rd, rn, rm, cond, op=0, op2=0, sf=1):
    return (sf << 31) | (op << 30) | (0b11010100 << 21) | (rm << 16) | (cond << 12) | (op2 << 10) \
        | (rn << 5) | rd


def ccmp_reg(rn, rm, nzcv, cond, op=1, sf=1):
    return (sf << 31) | (op << 30) | (1 << 29) | (0b11010010 << 21) | (rm << 16) | (cond << 12) \
        | (rn << 5) | nzcv


def ccmp_imm(rn, imm5, nzcv, cond, op=1, sf=1):
    return (sf << 31) | (op << 30) | (1 << 29) | (0b11010010 << 21) | (imm5 << 16) | (cond << 12) \
        | (1 << 11) | (rn << 5) | nzcv


def madd(rd, rn, rm, ra, sf=1, op31=0, o0=0):
    return (sf << 31) | (0b11011 << 24) | (op31 << 21) | (rm << 16) | (o0 << 15) | (ra << 10) \
        | (rn << 5) | rd


def dp2(rd, rn, rm, opcode, sf=1):
    return (sf << 31) | (0b11010110 << 21) | (rm << 16) | (opcode << 10) | (rn << 5) | rd


def dp1(rd, rn, opcode, sf=1):
    return (sf << 31) | (1 << 30) | (0b11010110 << 21) | (opcode << 10) | (rn << 5) | rd


# Branches
def b_cond(cond, offset):
    return (0b01010100 << 24) | (_signed(offset, 19) << 5) | cond


def cb(rt, offset, nonzero=0, sf=1):
    return (sf << 31) | (0b011010 << 25) | (nonzero << 24) | (_signed(offset, 19) << 5) | rt


def tb(rt, bit, offset, nonzero=0):
    return ((bit >> 5) << 31) | (0b011011 << 25) | (nonzero << 24) | ((bit & 31) << 19) \
        | (_signed(offset, 14) << 5) | rt


def b(offset, link=0):
    return (link << 31) | (0b00101 << 26) | _signed(offset, 26)


def br(rn, kind=0):
    return 0xD61F0000 | (kind << 21) | (rn << 5)


def blr(rn):
    return br(rn, 1)


def ret(rn=30):
    return br(rn, 2)


# Loads and stores
def ldst_uimm(size, v, opc, rt, rn, imm12):
    return (size << 30) | (0b111 << 27) | (v << 26) | (0b01 << 24) | (opc << 22) \
        | (_field(imm12, 12) << 10) | (rn << 5) | rt


def ldr_uimm(rt, rn, imm12=0, size=3):
    return ldst_uimm(size, 0, 0b01, rt, rn, imm12)


def str_uimm(rt, rn, imm12=0, size=3):
    return ldst_uimm(size, 0, 0b00, rt, rn, imm12)


POST_INDEX = 0b01
PRE_INDEX = 0b11
UNSCALED = 0b00
UNPRIVILEGED = 0b10


def ldst_imm9(size, v, opc, rt, rn, offset, mode):
    return (size << 30) | (0b111 << 27) | (v << 26) | (opc << 22) | (_signed(offset, 9) << 12) \
        | (mode << 10) | (rn << 5) | rt


def ldr_post(rt, rn, offset, size=3):
    return ldst_imm9(size, 0, 0b01, rt, rn, offset, POST_INDEX)


def str_pre(rt, rn, offset, size=3):
    return ldst_imm9(size, 0, 0b00, rt, rn, offset, PRE_INDEX)


PAIR_POST = 0b01
PAIR_OFFSET = 0b10
PAIR_PRE = 0b11
PAIR_NOALLOCATE = 0b00


def ldst_pair(opc, v, load, rt, rt2, rn, offset, mode):
    return (opc << 30) | (0b101 << 27) | (v << 26) | (mode << 23) | (load << 22) \
        | (_signed(offset, 7) << 15) | (rt2 << 10) | (rn << 5) | rt


def ldp(rt, rt2, rn, offset=0, mode=PAIR_OFFSET):
    return ldst_pair(0b10, 0, 1, rt, rt2, rn, offset // 8, mode)


def stp(rt, rt2, rn, offset=0, mode=PAIR_OFFSET):
    return ldst_pair(0b10, 0, 0, rt, rt2, rn, offset // 8, mode)


LDM_OPCODES = {0b0000: 4, 0b0010: 4, 0b0100: 3, 0b0110: 3, 0b0111: 1, 0b1000: 2, 0b1010: 2}


def ldst_multiple(load, opcode, rt, rn, q=1, size=2, post=0, rm=0):
    return (q << 30) | (0b001100 << 24) | (post << 23) | (load << 22) | (rm << 16) \
        | (opcode << 12) | (size << 10) | (rn << 5) | rt


def ld4_post(rt, rn, q=1, size=2, rm=XZR):
    return ldst_multiple(1, 0b0000, rt, rn, q, size, 1, rm)


# Floating point and Advanced SIMD
def simd_three_same(rd, rn, rm, opcode=0b10000, size=2, q=1, u=0):
    return (q << 30) | (u << 29) | (0b01110 << 24) | (size << 22) | (1 << 21) | (rm << 16) \
        | (opcode << 11) | (1 << 10) | (rn << 5) | rd


def fp_two_source(rd, rn, rm, opcode=0b0010, ptype=1):
    return (0b00011110 << 24) | (ptype << 22) | (1 << 21) | (rm << 16) | (opcode << 12) \
        | (0b10 << 10) | (rn << 5) | rd


def fcmp(rn, rm, ptype=1, zero=0, signal=0):
    return (0b00011110 << 24) | (ptype << 22) | (1 << 21) | (rm << 16) | (0b1000 << 10) \
        | (rn << 5) | (zero << 3) | (signal << 4)


def fp_three_source(rd, rn, rm, ra, ptype=1, o1=0, o0=0):
    return (0b00011111 << 24) | (ptype << 22) | (o1 << 21) | (rm << 16) | (o0 << 15) \
        | (ra << 10) | (rn << 5) | rd


# SVE
def sve_binary(zdn, pg, zm, opc=0b00000, size=3):
    return (0b00000100 << 24) | (size << 22) | (opc << 16) | (_field(pg, 3) << 10) | (zm << 5) | zdn


def movprfx(zd, zn):
    return 0x0420BC00 | (zn << 5) | zd


def movprfx_predicated(zd, pg, zn, size=3, merging=0):
    return 0x04102000 | (size << 22) | (merging << 16) | (_field(pg, 3) << 10) | (zn << 5) | zd


def sve_logical(zd, zn, zm, opc=0b01):
    return (0b00000100 << 24) | (opc << 22) | (1 << 21) | (zm << 16) | (0b001100 << 10) \
        | (zn << 5) | zd


def sve_mov(zd, zn):
    return sve_logical(zd, zn, zn, 0b01)


def ptrue(pd, pattern=0b11111, size=3, set_flags=0):
    return (0b00100101 << 24) | (size << 22) | (0b01100 << 17) | (set_flags << 16) \
        | (0b111000 << 10) | (pattern << 5) | pd


def whilelo(pd, rn, rm, size=2, sf=1):
    return (0b00100101 << 24) | (size << 22) | (1 << 21) | (rm << 16) | (sf << 12) | (1 << 11) \
        | (1 << 10) | (rn << 5) | pd


def sve_cmp(pd, pg, zn, zm, op=0b000, size=3, ne=0):
    return (0b00100100 << 24) | (size << 22) | (zm << 16) | (op << 13) | (_field(pg, 3) << 10) \
        | (zn << 5) | (ne << 4) | pd


NOP = 0xD503201F
