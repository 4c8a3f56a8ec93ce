"""Cracking of instructions with more than one destination."""

import random

import pytest

from hylia import asm
from hylia.decode import decode, slot_uops
from hylia.fields import (CLS_INT, CLS_PRED, CLS_VEC, FAMILIES, FetchSlot, func_code, source_field)
from hylia.frontend import compact, instructions, read_groups

NZCV = (CLS_PRED, 16)


def shape(instr):
    """(family, flags, sub, destination, register sources) of every micro-op."""
    result = []
    for uop in slot_uops(FetchSlot(instr, 1)):
        sources = [(s >> 9, s & 0x1FF) for s, reg in zip(uop.src, uop.src_reg) if reg]
        dst = (uop.dst_cls, uop.dst_tag) if uop.dst_cls else None
        result.append((FAMILIES[uop.func >> 6], (uop.func >> 5) & 1, uop.func & 31, dst, sources))
    return result


def test_first_and_last():
    uops = slot_uops(FetchSlot(asm.ld4_post(16, 17), 1))
    assert [(u.first, u.last) for u in uops] == [(1, 0), (0, 0), (0, 0), (0, 0), (0, 1)]
    single = slot_uops(FetchSlot(asm.add_imm(1, 2, 3), 1))
    assert [(u.first, u.last) for u in single] == [(1, 1)]


def test_ldr_post_index():
    assert shape(asm.ldr_post(3, 1, 8)) == [
        ("F_LDSTI", 0, 0b01101, (CLS_INT, 3), [(CLS_INT, 1)]),
        ("F_WB", 0, 0, (CLS_INT, 1), [(CLS_INT, 1)]),
    ]
    immediates = [u.imm for u in slot_uops(FetchSlot(asm.ldr_post(3, 1, 8), 1))]
    assert immediates == [(1 << 9) | 8] * 2


def test_subs_flags_first():
    assert shape(asm.subs_imm(2, 2, 1)) == [
        ("F_ADDI", 1, 0b111, NZCV, [(CLS_INT, 2)]),
        ("F_ADDI", 0, 0b111, (CLS_INT, 2), [(CLS_INT, 2)]),
    ]


def test_compare_is_one_micro_op():
    assert shape(asm.cmp_imm(2, 1)) == [("F_ADDI", 1, 0b111, NZCV, [(CLS_INT, 2)])]
    assert len(shape(asm.ands_reg(31, 1, 2))) == 1
    assert len(shape(asm.log_imm(0b11, 31, 1))) == 1


def test_ldp_post_index():
    assert shape(asm.ldp(29, 30, asm.SP, 16, asm.PAIR_POST)) == [
        ("F_LDP", 0, 0b01010, (CLS_INT, 29), [(CLS_INT, 31)]),
        ("F_LDP", 0, 0b01011, (CLS_INT, 30), [(CLS_INT, 31)]),
        ("F_WB", 0, 1, (CLS_INT, 31), [(CLS_INT, 31)]),
    ]
    uops = slot_uops(FetchSlot(asm.ldp(29, 30, asm.SP, 16, asm.PAIR_POST), 1))
    assert uops[2].imm == (0 << 11) | (0b10 << 9) | (0b01 << 7) | 2


def test_whilelo():
    assert shape(asm.whilelo(0, 4, 3)) == [
        ("F_SVE_WHILE", 1, 0, NZCV, [(CLS_INT, 4), (CLS_INT, 3)]),
        ("F_SVE_WHILE", 0, 0, (CLS_PRED, 0), [(CLS_INT, 4), (CLS_INT, 3)]),
    ]


def test_adcs():
    assert shape(asm.adcs(0, 0, 1)) == [
        ("F_ADC", 1, 0b101, NZCV, [(CLS_INT, 0), (CLS_INT, 1), NZCV]),
        ("F_ADC", 0, 0b101, (CLS_INT, 0), [(CLS_INT, 0), (CLS_INT, 1), NZCV]),
    ]


def test_ldp_onto_base():
    assert shape(asm.ldp(0, 1, 0)) == [
        ("F_LDP", 0, 0b01010, (CLS_INT, 0), [(CLS_INT, 0)]),
        ("F_LDP", 0, 0b01011, (CLS_INT, 1), [(CLS_INT, 0)]),
    ]


def test_ld4_post_index():
    result = shape(asm.ld4_post(30, 17))
    assert [r[3] for r in result] == [(CLS_VEC, 30), (CLS_VEC, 31), (CLS_VEC, 0), (CLS_VEC, 1), (CLS_INT, 17)]
    assert [r[2] for r in result] == [0b10000, 0b10100, 0b11000, 0b11100, 2]
    with_register = shape(asm.ld4_post(0, 17, rm=9))
    assert with_register[-1] == ("F_WB", 0, 3, (CLS_INT, 17), [(CLS_INT, 17), (CLS_INT, 9)])


@pytest.mark.parametrize("opcode, count", sorted(asm.LDM_OPCODES.items()))
def test_ldm_counts(opcode, count):
    for load in (0, 1):
        assert len(decode(asm.ldst_multiple(load, opcode, 3, 4)).ops) == count
        assert len(decode(asm.ldst_multiple(load, opcode, 3, 4, post=1, rm=31)).ops) == count + 1


def test_ldm_store_sources():
    result = shape(asm.ldst_multiple(0, 0b1000, 31, 2))
    assert result == [
        ("F_LDM", 0, 0b00000, None, [(CLS_INT, 2), (CLS_VEC, 31)]),
        ("F_LDM", 0, 0b00100, None, [(CLS_INT, 2), (CLS_VEC, 0)]),
    ]


def test_other_flag_setters():
    assert [r[3] for r in shape(asm.ptrue(3, set_flags=1))] == [NZCV, (CLS_PRED, 3)]
    assert [r[3] for r in shape(asm.sve_cmp(3, 1, 4, 5))] == [NZCV, (CLS_PRED, 3)]
    assert [r[3] for r in shape(asm.log_imm(0b11, 3, 4))] == [NZCV, (CLS_INT, 3)]
    assert [r[3] for r in shape(asm.add_ext(3, 4, 5, s=1))] == [NZCV, (CLS_INT, 3)]


def test_counts_stay_within_five():
    rng = random.Random(3)
    for _ in range(50000):
        assert 1 <= len(decode(rng.randrange(1 << 32)).ops) <= 5


@pytest.mark.parametrize("width", [5, 6, 7, 8])
def test_cracked_instruction_never_straddles(width):
    rng = random.Random(width)
    words = [asm.add_imm(1, 2, 3), asm.ld4_post(0, 1), asm.ldp(1, 2, 3, 16, asm.PAIR_POST), asm.subs_imm(2, 2, 1)]
    slots = [FetchSlot(rng.choice(words), 1) for _ in range(800)]
    groups = read_groups(instructions(slots), width)
    for group in groups:
        lanes = compact(group)
        assert len(lanes) <= width
        assert lanes[0].first and lanes[-1].last


def test_group_is_cut_where_lanes_run_out():
    slots = [FetchSlot(asm.add_imm(1, 2, 3), 1) for _ in range(4)] + [FetchSlot(asm.ld4_post(0, 1), 1)]
    groups = read_groups(instructions(slots), 8)
    assert [len(g) for g in groups] == [4, 1]
    groups = read_groups(instructions(slots[3:]), 6)
    assert [len(g) for g in groups] == [2]
    assert func_code(FAMILIES.index("F_WB"), 0, 2) == compact(groups[0])[-1].func
    assert compact(groups[0])[0].src[0] == source_field(CLS_INT, 2)
