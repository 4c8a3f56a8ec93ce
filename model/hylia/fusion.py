"""Adjacent-pair fusion."""

from .decode import NZCV, V, X, XSP, Op, build_uop, decode
from .fields import (F_ADDI, F_ADDR, F_ADR, F_BCOND, F_MOVW, F_SVE_BIN, F_SVE_PRFX, bits)


def _sign_fits(value, width, low_bits):
    """True when a width-bit field is the sign extension of its low bits."""
    sign = bits(value, low_bits - 1, low_bits - 1)
    upper = bits(value, width - 1, low_bits)
    return upper == (((1 << (width - low_bits)) - 1) if sign else 0)


def fuse_pair(first, second):
    """The fused Op of two fetch slots, or None.

    Both slots are FetchSlot objects. Validity, faults, adjacency and the
    single-micro-op rule are checked here too, so that callers need only
    pass neighbours from one fetch group.
    """
    if not (first.valid and second.valid) or first.fault or second.fault:
        return None
    one = decode(first.instr)
    two = decode(second.instr)
    if len(one.ops) != 1 or len(two.ops) != 1:
        return None
    older = lambda high, low=None: bits(first.instr, high, high if low is None else low)
    younger = lambda high, low=None: bits(second.instr, high, high if low is None else low)

    # MOVPRFX and a destructive SVE operation
    if one.family == F_SVE_PRFX and two.family == F_SVE_BIN:
        zd, zn = older(4, 0), older(9, 5)
        if younger(4, 0) == zd and younger(9, 5) != zd:
            op = Op(**vars(two.ops[0]))
            op.sources = [V(zn)] + list(op.sources[1:])
            return op
        return None

    # Compare and conditional branch
    if two.family == F_BCOND:
        imm19 = younger(23, 5)
        branch = (second.taken << 8) | second.meta
        cond = younger(3, 0)
        sf, op_bit = older(31), older(30)
        if (one.family == F_ADDI and older(29) == 1 and older(4, 0) == 31 and older(22) == 0
                and _sign_fits(imm19, 19, 11)):
            imm = (bits(imm19, 10, 0) << 25) | (older(21, 10) << 13) | (cond << 9) | branch
            return Op(F_BCOND, (sf << 4) | (op_bit << 3), NZCV, [XSP(older(9, 5))], imm, 36,
                      flags=1, cond_branch=1)
        if (one.family == F_ADDR and older(29) == 1 and older(4, 0) == 31 and older(23, 22) == 0
                and older(15, 10) == 0 and _sign_fits(imm19, 19, 12)):
            imm = (bits(imm19, 11, 0) << 13) | (cond << 9) | branch
            return Op(F_BCOND, (sf << 4) | (op_bit << 3) | 1, NZCV, [X(older(9, 5)), X(older(20, 16))],
                      imm, 25, flags=1, cond_branch=1)
        return None

    # ADRP and ADD
    if one.family == F_ADR and older(31) == 1 and two.family == F_ADDI:
        d = older(4, 0)
        if (younger(31) == 1 and younger(30) == 0 and younger(29) == 0 and younger(4, 0) == d and younger(9, 5) == d
                and d != 31):
            adrp = one.ops[0]
            imm = (younger(21, 10) << 22) | (younger(22) << 21) | adrp.imm
            return Op(adrp.family, adrp.sub, adrp.dst, [], imm, 34)
        return None

    # MOVZ and MOVK
    if one.family == F_MOVW and two.family == F_MOVW:
        if (older(30, 29) == 0b10 and younger(30, 29) == 0b11 and older(31) == younger(31)
                and older(4, 0) == younger(4, 0) and older(4, 0) != 31):
            movz = one.ops[0]
            imm = (younger(22, 5) << 18) | older(22, 5)
            return Op(movz.family, movz.sub, movz.dst, [], imm, 36)
        return None
    return None


def fused_uop(first, second, line=None):
    """The fused micro-op of a pair, with first, last and fused set."""
    op = fuse_pair(first, second)
    if op is None:
        return None
    uop = build_uop(op)
    uop.fused = 1
    if line is not None:
        uop.fetch_tag = (line // 8) % (1 << 14)
        uop.slot = line % 8
    return uop
