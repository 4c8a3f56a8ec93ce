"""Fusion rules and the fused micro-ops."""

import pytest

from hylia import asm
from hylia.fields import CLS_INT, CLS_PRED, CLS_VEC, FAMILIES, FetchSlot, func_code, source_field
from hylia.frontend import compact, fusible_pairs, instructions, read_groups
from hylia.fusion import fuse_pair, fused_uop

META, TAKEN = 0x5A, 1


def slots(*words, taken=TAKEN, meta=META):
    return [FetchSlot(w, 1, taken, 0, meta) for w in words]


def fused(first, second):
    a, b = slots(first, second)
    return fused_uop(a, b)


def spread(uop):
    value = uop.imm
    free = [n for n in (2, 1, 0) if not uop.src_reg[n]]
    for index, number in enumerate(free):
        value |= uop.src[number] << (14 + 11 * index)
    return value


def test_movprfx_and_destructive_operation():
    uop = fused(asm.movprfx(1, 2), asm.sve_binary(1, 3, 4))
    assert uop.fused and uop.first and uop.last
    assert uop.func == func_code(FAMILIES.index("F_SVE_BIN"), 0, 0)
    assert (uop.dst_cls, uop.dst_tag) == (CLS_VEC, 1)
    assert uop.src[:3] == [source_field(CLS_VEC, 2), source_field(CLS_VEC, 4), source_field(CLS_PRED, 3)]
    assert uop.cond_branch == 0


def test_compare_immediate_and_branch():
    uop = fused(asm.cmp_imm(5, 0x123), asm.b_cond(1, -3))
    assert uop.func == func_code(FAMILIES.index("F_BCOND"), 1, 0b11000)
    assert (uop.dst_cls, uop.dst_tag) == (CLS_PRED, 16)
    assert uop.src_reg == [1, 0, 0] and uop.src[0] == source_field(CLS_INT, 5)
    assert spread(uop) == (((-3) & 0x7FF) << 25) | (0x123 << 13) | (1 << 9) | (TAKEN << 8) | META
    assert uop.cond_branch == 1
    cmn = fused(asm.cmn_imm(31, 1, sf=0), asm.b_cond(0, 1))
    assert cmn.func == func_code(FAMILIES.index("F_BCOND"), 1, 0b00000)
    assert cmn.src[0] == source_field(CLS_INT, 31)


def test_compare_register_and_branch():
    uop = fused(asm.cmp_reg(5, 6), asm.b_cond(11, 2047))
    assert uop.func == func_code(FAMILIES.index("F_BCOND"), 1, 0b11001)
    assert uop.src[:2] == [source_field(CLS_INT, 5), source_field(CLS_INT, 6)]
    assert spread(uop) == (2047 << 13) | (11 << 9) | (TAKEN << 8) | META


def test_adrp_and_add():
    uop = fused(asm.adrp(8, -2), asm.add_imm(8, 8, 0xABC, shift=1))
    assert uop.func == func_code(FAMILIES.index("F_ADR"), 0, 1)
    assert (uop.dst_cls, uop.dst_tag) == (CLS_INT, 8)
    assert uop.src_reg == [0, 0, 0]
    assert spread(uop) == (0xABC << 22) | (1 << 21) | ((-2) & 0x1FFFFF)


def test_movz_and_movk():
    uop = fused(asm.movz(9, 0x1111, 0), asm.movk(9, 0x2222, 3))
    assert uop.func == func_code(FAMILIES.index("F_MOVW"), 0, 0b110)
    assert uop.src_reg == [0, 0, 0]
    assert spread(uop) == (((3 << 16) | 0x2222) << 18) | 0x1111


@pytest.mark.parametrize("first, second", [
    (asm.cmp_imm(3, 1), asm.b_cond(1, 1024)),
    (asm.cmp_imm(3, 1), asm.b_cond(1, -1025)),
    (asm.cmp_reg(3, 4), asm.b_cond(1, 2048)),
    (asm.cmp_reg(3, 4), asm.b_cond(1, -2049)),
    (asm.cmp_reg(3, 4, imm6=2), asm.b_cond(1, 4)),
    (asm.cmp_reg(3, 4, shift=1), asm.b_cond(1, 4)),
    (asm.cmp_imm(3, 1, shift=1), asm.b_cond(1, 4)),
    (asm.add_ext(31, 3, 4, s=1, op=1), asm.b_cond(1, 4)),
    (asm.subs_imm(3, 3, 1), asm.b_cond(1, 4)),
    (asm.cmp_imm(3, 1), asm.cb(3, 4)),
    (asm.movprfx_predicated(1, 2, 3), asm.sve_binary(1, 0, 4)),
    (asm.movprfx(1, 2), asm.sve_binary(3, 0, 4)),
    (asm.movprfx(1, 2), asm.sve_binary(1, 0, 1)),
    (asm.adrp(1, 5), asm.add_imm(2, 2, 8)),
    (asm.adrp(1, 5), asm.add_imm(1, 2, 8)),
    (asm.adrp(1, 5), asm.add_imm(1, 1, 8, sf=0)),
    (asm.adr(1, 5), asm.add_imm(1, 1, 8)),
    (asm.adrp(31, 5), asm.add_imm(31, 31, 8)),
    (asm.movz(1, 5), asm.movk(2, 5, 1)),
    (asm.movz(1, 5, sf=0), asm.movk(1, 5, 1)),
    (asm.movn(1, 5), asm.movk(1, 5, 1)),
    (asm.movz(31, 5), asm.movk(31, 5, 1)),
])
def test_near_misses(first, second):
    a, b = slots(first, second)
    assert fuse_pair(a, b) is None


def test_offset_edges_fuse():
    for offset in (1023, -1024):
        assert fused(asm.cmp_imm(3, 1), asm.b_cond(1, offset)) is not None
    for offset in (2047, -2048):
        assert fused(asm.cmp_reg(3, 4), asm.b_cond(1, offset)) is not None


def test_fault_blocks_fusion():
    a, b = slots(asm.movz(1, 5), asm.movk(1, 5, 1))
    b.fault = 1
    assert fuse_pair(a, b) is None


def stream(words, holes=()):
    result = []
    for index, word in enumerate(words):
        result.append(FetchSlot(word, 0 if index in holes else 1, 0, 0, 0))
    return result


def test_pairs_need_adjacent_slots_of_one_fetch_group():
    filler = asm.madd(1, 2, 3, 4)
    words = [filler] * 7 + [asm.movz(1, 5), asm.movk(1, 6, 1)] + [filler] * 7
    assert fusible_pairs(instructions(stream(words))) == []
    words = [filler, filler, asm.movz(1, 5), filler, asm.movk(1, 6, 1), filler, filler, filler]
    assert fusible_pairs(instructions(stream(words, holes={3}))) == []
    words[3] = asm.movk(1, 6, 1)
    assert len(fusible_pairs(instructions(stream(words)))) == 1


def test_older_pair_wins():
    words = [asm.movz(6, 1), asm.movk(6, 2, 1), asm.movk(6, 3, 2), asm.adrp(7, 9), asm.add_imm(7, 7, 16),
             asm.add_imm(7, 7, 16), asm.madd(1, 2, 3, 4), asm.madd(1, 2, 3, 4)]
    pairs = fusible_pairs(instructions(stream(words)))
    assert [first.line for first, _ in pairs] == [0, 3]
    lanes = compact(read_groups(instructions(stream(words)), 8)[0])
    assert [u.fused for u in lanes] == [1, 0, 1, 0, 0, 0]
    assert [u.slot for u in lanes] == [0, 2, 3, 5, 6, 7]


def test_pair_split_by_read_group_does_not_fuse():
    filler = asm.madd(1, 2, 3, 4)
    words = [filler] * 5 + [asm.movz(1, 5), asm.movk(1, 6, 1), filler]
    groups = read_groups(instructions(stream(words)), 6)
    assert [len(g) for g in groups] == [6, 2]
    assert not any(u.fused for g in groups for u in compact(g))
    groups = read_groups(instructions(stream(words)), 8)
    assert sum(u.fused for g in groups for u in compact(g)) == 1


def test_fusion_disabled():
    words = [asm.movz(1, 5), asm.movk(1, 6, 1)]
    lanes = compact(read_groups(instructions(stream(words)), 8)[0], fusion_en=False)
    assert [u.fused for u in lanes] == [0, 0]
