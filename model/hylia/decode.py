"""Field decode and cracking of one fetch slot."""

from dataclasses import dataclass, field
from functools import lru_cache

from .fields import (
    ARCH_NZCV, CLS_INT, CLS_NONE, CLS_PRED, CLS_VEC, Uop, bits, func_code, source_field,
    F_OTHER, F_FAULT, F_ADDI, F_LOGI, F_MOVW, F_ADR, F_LOGR, F_ADDR, F_ADDX, F_ADC, F_CSEL,
    F_CCMP, F_DP3, F_DP12, F_BCOND, F_CB, F_TB, F_B, F_BR, F_LDST, F_LDSTI, F_LDP, F_LDM,
    F_FP, F_SVE_BIN, F_SVE_PRFX, F_SVE_LOG, F_SVE_PTRUE, F_SVE_WHILE, F_SVE_CMP, F_WB,
)

NONE = None
NZCV = (CLS_PRED, ARCH_NZCV)
LDM_REGISTERS = {0b0000: 4, 0b0010: 4, 0b0100: 3, 0b0110: 3, 0b0111: 1, 0b1000: 2, 0b1010: 2}


def X(number):
    return (CLS_NONE, 31) if number == 31 else (CLS_INT, number)


def XSP(number):
    return (CLS_INT, number)


def V(number):
    return (CLS_VEC, number)


def P(number):
    return (CLS_PRED, number)


def R(number, vector):
    return V(number) if vector else X(number)


def destination(register):
    """A destination X(31) names no register."""
    if register is None or register[0] == CLS_NONE:
        return None
    return register


@dataclass
class Op:
    """One micro-op before its immediate is spread over the free fields."""
    family: int
    sub: int
    dst: tuple = None
    sources: list = field(default_factory=list)
    imm: int = 0
    imm_width: int = 0
    flags: int = 0
    cond_branch: int = 0
    move: int = 0


@dataclass
class Decoded:
    family: int
    ops: list
    move: int = 0


def build_uop(op):
    """Turn an Op into the arch_uop fields that leave the front end."""
    uop = Uop()
    uop.func = func_code(op.family, op.flags, op.sub)
    dst = destination(op.dst)
    if dst is not None:
        uop.dst_cls, uop.dst_tag = dst
    assert len(op.sources) <= 3
    for number, (cls, arch) in enumerate(op.sources):
        uop.src[number] = source_field(cls, arch)
        uop.src_reg[number] = 1
    free = [n for n in (2, 1, 0) if not uop.src_reg[n]]
    limit = 14 + 11 * len(free)
    assert op.imm_width <= limit and op.imm < (1 << max(op.imm_width, 1)), (op, limit)
    uop.imm = bits(op.imm, 13, 0)
    for index, number in enumerate(free):
        low = 14 + 11 * index
        uop.src[number] = bits(op.imm, low + 10, low)
    uop.move = op.move
    uop.cond_branch = op.cond_branch
    return uop


def _flags_split(op):
    """Flags micro-op first, then the result micro-op unless it writes XZR."""
    flags = Op(op.family, op.sub, NZCV, list(op.sources), op.imm, op.imm_width, flags=1)
    if destination(op.dst) is None:
        return [flags]
    return [flags, op]


def _is_load(v, opc):
    return (v == 0 and opc != 0) or (v == 1 and (opc & 1) == 1)


@lru_cache(maxsize=1 << 16)
def decode(instr, fault=0, taken=0, meta=0):
    """Decode one valid fetch slot into its micro-ops (unfused, before rename).

    Results are cached, so callers must not change the Ops they get.
    """
    word = lambda high, low=None: bits(instr, high, high if low is None else low)
    rd, rn, rm, ra = word(4, 0), word(9, 5), word(20, 16), word(14, 10)
    rt, rt2 = rd, ra
    sf, op, s, opc, sh = word(31), word(30), word(29), word(30, 29), word(22)
    branch = (taken << 8) | meta

    if fault:
        op_ = Op(F_FAULT, fault, imm=(meta << 33) | (taken << 32) | instr, imm_width=41)
        return Decoded(F_FAULT, [op_])

    if word(28, 23) == 0b100010:
        dst = X(rd) if s else XSP(rd)
        base = Op(F_ADDI, (sf << 2) | (op << 1) | s, dst, [XSP(rn)], (sh << 12) | word(21, 10), 13)
        return Decoded(F_ADDI, _flags_split(base) if s else [base])

    if word(28, 23) == 0b100100:
        dst = X(rd) if opc == 0b11 else XSP(rd)
        base = Op(F_LOGI, (sf << 2) | opc, dst, [X(rn)], (sh << 12) | word(21, 10), 13)
        return Decoded(F_LOGI, _flags_split(base) if opc == 0b11 else [base])

    if word(28, 23) == 0b100101 and opc != 0b01:
        sources = [X(rd)] if opc == 0b11 else []
        base = Op(F_MOVW, (sf << 2) | opc, X(rd), sources, word(22, 5), 18)
        return Decoded(F_MOVW, [base])

    if word(28, 24) == 0b10000:
        base = Op(F_ADR, sf, X(rd), [], (word(23, 5) << 2) | word(30, 29), 21)
        return Decoded(F_ADR, [base])

    if word(28, 24) == 0b01010:
        n = word(21)
        shift, imm6 = word(23, 22), word(15, 10)
        is_move = (sf == 1 and opc == 0b01 and n == 0 and shift == 0 and imm6 == 0
                   and rn == 31 and rd != 31 and rm != 31)
        sources = [X(rm), X(31)] if is_move else [X(rn), X(rm)]
        base = Op(F_LOGR, (sf << 3) | (opc << 1) | n, X(rd), sources, (shift << 6) | imm6, 8,
                  move=int(is_move))
        return Decoded(F_LOGR, _flags_split(base) if opc == 0b11 else [base], int(is_move))

    if word(28, 24) == 0b01011 and word(21) == 0:
        base = Op(F_ADDR, (sf << 2) | (op << 1) | s, X(rd), [X(rn), X(rm)],
                  (word(23, 22) << 6) | word(15, 10), 8)
        return Decoded(F_ADDR, _flags_split(base) if s else [base])

    if word(28, 24) == 0b01011 and word(21) == 1:
        dst = X(rd) if s else XSP(rd)
        base = Op(F_ADDX, (sf << 2) | (op << 1) | s, dst, [XSP(rn), X(rm)], word(15, 10), 6)
        return Decoded(F_ADDX, _flags_split(base) if s else [base])

    if word(28, 21) == 0b11010000:
        base = Op(F_ADC, (sf << 2) | (op << 1) | s, X(rd), [X(rn), X(rm), NZCV])
        return Decoded(F_ADC, _flags_split(base) if s else [base])

    if word(28, 21) == 0b11010100:
        base = Op(F_CSEL, (sf << 3) | (op << 2) | word(11, 10), X(rd), [X(rn), X(rm), NZCV],
                  word(15, 12), 4)
        return Decoded(F_CSEL, [base])

    if word(28, 21) == 0b11010010:
        sub = (sf << 2) | (op << 1) | word(11)
        if word(11):
            base = Op(F_CCMP, sub, NZCV, [X(rn), NZCV], (word(20, 16) << 8) | (word(15, 12) << 4) | word(3, 0), 13)
        else:
            base = Op(F_CCMP, sub, NZCV, [X(rn), X(rm), NZCV], (word(15, 12) << 4) | word(3, 0), 8)
        base.flags = 1
        return Decoded(F_CCMP, [base])

    if word(28, 24) == 0b11011:
        base = Op(F_DP3, (sf << 4) | (word(23, 21) << 1) | word(15), X(rd), [X(rn), X(rm), X(ra)])
        return Decoded(F_DP3, [base])

    if word(28, 21) == 0b11010110:
        sources = [X(rn)] if op else [X(rn), X(rm)]
        base = Op(F_DP12, (sf << 1) | op, X(rd), sources, word(20, 10), 11)
        return Decoded(F_DP12, [base])

    if word(31, 24) == 0b01010100 and word(4) == 0:
        base = Op(F_BCOND, 0, None, [NZCV], (word(23, 5) << 13) | (word(3, 0) << 9) | branch, 32,
                  cond_branch=1)
        return Decoded(F_BCOND, [base])

    if word(30, 25) == 0b011010:
        base = Op(F_CB, (sf << 1) | word(24), None, [X(rt)], (word(23, 5) << 9) | branch, 28,
                  cond_branch=1)
        return Decoded(F_CB, [base])

    if word(30, 25) == 0b011011:
        base = Op(F_TB, word(24), None, [X(rt)],
                  (word(31) << 28) | (word(23, 19) << 23) | (word(18, 5) << 9) | branch, 29, cond_branch=1)
        return Decoded(F_TB, [base])

    if word(30, 26) == 0b00101:
        base = Op(F_B, word(31), X(30) if word(31) else None, [], (word(25, 0) << 9) | branch, 35)
        return Decoded(F_B, [base])

    if (word(31, 23) == 0b110101100 and word(22, 21) != 0b11 and word(20, 10) == 0b11111000000
            and word(4, 0) == 0):
        kind = word(22, 21)
        base = Op(F_BR, kind, X(30) if kind == 0b01 else None, [X(rn)], branch, 9)
        return Decoded(F_BR, [base])

    if word(29, 27) == 0b111 and word(25, 24) == 0b01:
        v, size, lopc = word(26), word(31, 30), word(23, 22)
        sub = (v << 4) | (size << 2) | lopc
        if _is_load(v, lopc):
            prefetch = v == 0 and size == 0b11 and lopc == 0b10
            base = Op(F_LDST, sub, None if prefetch else R(rt, v), [XSP(rn)], word(21, 10), 12)
        else:
            base = Op(F_LDST, sub, None, [XSP(rn), R(rt, v)], word(21, 10), 12)
        return Decoded(F_LDST, [base])

    if word(29, 27) == 0b111 and word(25, 24) == 0b00 and word(21) == 0:
        v, size, lopc, mode = word(26), word(31, 30), word(23, 22), word(11, 10)
        sub = (v << 4) | (size << 2) | lopc
        imm = (mode << 9) | word(20, 12)
        writeback = mode in (0b01, 0b11)
        if _is_load(v, lopc):
            prefetch = v == 0 and size == 0b11 and lopc == 0b10
            load = Op(F_LDSTI, sub, None if prefetch else R(rt, v), [XSP(rn)], imm, 11)
            if writeback:
                return Decoded(F_LDSTI, [load, Op(F_WB, 0, XSP(rn), [XSP(rn)], imm, 11)])
            return Decoded(F_LDSTI, [load])
        store = Op(F_LDSTI, sub, XSP(rn) if writeback else None, [XSP(rn), R(rt, v)], imm, 11)
        return Decoded(F_LDSTI, [store])

    if word(29, 27) == 0b101 and word(25) == 0:
        v, popc, load, mode = word(26), word(31, 30), word(22), word(24, 23)
        sub = (v << 4) | (popc << 2) | (load << 1)
        imm = (mode << 7) | word(21, 15)
        writeback = mode in (0b01, 0b11)
        if load:
            ops = [Op(F_LDP, sub, R(rt, v), [XSP(rn)], imm, 9),
                   Op(F_LDP, sub | 1, R(rt2, v), [XSP(rn)], imm, 9)]
            if writeback:
                ops.append(Op(F_WB, 1, XSP(rn), [XSP(rn)], (v << 11) | (popc << 9) | imm, 12))
            return Decoded(F_LDP, ops)
        store = Op(F_LDP, sub, XSP(rn) if writeback else None,
                   [XSP(rn), R(rt, v), R(rt2, v)], imm, 9)
        return Decoded(F_LDP, [store])

    if word(31) == 0 and word(29, 24) == 0b001100 and word(21) == 0 and word(15, 12) in LDM_REGISTERS:
        load, opcode = word(22), word(15, 12)
        imm = (word(30) << 6) | (opcode << 2) | word(11, 10)
        ops = []
        for index in range(LDM_REGISTERS[opcode]):
            register = V((rt + index) % 32)
            sub = (load << 4) | (index << 2)
            if load:
                ops.append(Op(F_LDM, sub, register, [XSP(rn)], imm, 7))
            else:
                ops.append(Op(F_LDM, sub, None, [XSP(rn), register], imm, 7))
        if word(23):
            if rm == 31:
                ops.append(Op(F_WB, 2, XSP(rn), [XSP(rn)], imm, 7))
            else:
                ops.append(Op(F_WB, 3, XSP(rn), [XSP(rn), X(rm)], imm, 7))
        return Decoded(F_LDM, ops)

    if word(31) == 0 and word(28, 24) == 0b01110 and word(21) == 1 and word(10) == 1:
        imm = (word(30) << 8) | (word(29) << 7) | (word(23, 22) << 5) | word(15, 11)
        return Decoded(F_FP, [Op(F_FP, 0, V(rd), [V(rn), V(rm)], imm, 9)])

    if word(31, 24) == 0b00011110 and word(21) == 1 and word(11, 10) == 0b10:
        imm = (word(23, 22) << 4) | word(15, 12)
        return Decoded(F_FP, [Op(F_FP, 1, V(rd), [V(rn), V(rm)], imm, 6)])

    if word(31, 24) == 0b00011110 and word(21) == 1 and word(13, 10) == 0b1000 and word(2, 0) == 0:
        sources = [V(rn)] if word(3) else [V(rn), V(rm)]
        base = Op(F_FP, 2, NZCV, sources, (word(23, 22) << 2) | word(4, 3), 4, flags=1)
        return Decoded(F_FP, [base])

    if word(31, 24) == 0b00011111:
        imm = (word(23, 22) << 2) | (word(21) << 1) | word(15)
        return Decoded(F_FP, [Op(F_FP, 3, V(rd), [V(rn), V(rm), V(ra)], imm, 4)])

    if word(31, 24) == 0b00000100 and word(21) == 0 and word(15, 13) == 0:
        base = Op(F_SVE_BIN, 0, V(rd), [V(rd), V(rn), P(word(12, 10))], (word(23, 22) << 5) | word(20, 16), 7)
        return Decoded(F_SVE_BIN, [base])

    if word(31, 10) == 0b0000010000100000101111:
        return Decoded(F_SVE_PRFX, [Op(F_SVE_PRFX, 0, V(rd), [V(rn)])])

    if word(31, 24) == 0b00000100 and word(21) == 1 and word(15, 10) == 0b001100:
        is_move = word(23, 22) == 0b01 and rn == rm
        base = Op(F_SVE_LOG, 0, V(rd), [V(rn), V(rm)], word(23, 22), 2, move=int(is_move))
        return Decoded(F_SVE_LOG, [base], int(is_move))

    if (word(31, 24) == 0b00100101 and word(21, 17) == 0b01100 and word(15, 10) == 0b111000
            and word(4) == 0):
        base = Op(F_SVE_PTRUE, 0, P(word(3, 0)), [], (word(23, 22) << 5) | word(9, 5), 7)
        return Decoded(F_SVE_PTRUE, _flags_split(base) if word(16) else [base])

    if word(31, 24) == 0b00100101 and word(21) == 1 and word(15, 13) == 0:
        base = Op(F_SVE_WHILE, 0, P(word(3, 0)), [X(rn), X(rm)],
                  (word(23, 22) << 4) | (word(12, 10) << 1) | word(4), 6)
        return Decoded(F_SVE_WHILE, _flags_split(base))

    if word(31, 24) == 0b00100100 and word(21) == 0:
        base = Op(F_SVE_CMP, 0, P(word(3, 0)), [V(rn), V(rm), P(word(12, 10))],
                  (word(23, 22) << 4) | (word(15, 13) << 1) | word(4), 6)
        return Decoded(F_SVE_CMP, _flags_split(base))

    return Decoded(F_OTHER, [Op(F_OTHER, 0, None, [], instr, 32)])


def uop_count(slot):
    """Micro-ops that one fetch slot needs: 0 for an invalid slot, else 1 to 5."""
    if not slot.valid:
        return 0
    return len(decode(slot.instr, slot.fault, slot.taken, slot.meta).ops)


def slot_uops(slot, line=None):
    """The unfused micro-ops of one fetch slot, with first, last, fetch tag and slot."""
    if not slot.valid:
        return []
    decoded = decode(slot.instr, slot.fault, slot.taken, slot.meta)
    uops = [build_uop(op) for op in decoded.ops]
    uops[0].first = 1
    for uop in uops[1:]:
        uop.first = 0
    for uop in uops[:-1]:
        uop.last = 0
    uops[-1].last = 1
    if line is not None:
        for uop in uops:
            uop.fetch_tag = (line // 8) % (1 << 14)
            uop.slot = line % 8
    return uops
