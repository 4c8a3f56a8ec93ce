"""The model's constants against rtl/hy_pkg.sv."""

import re
from pathlib import Path

import pytest

from hylia import fields

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "hy_pkg.sv"


def literal(text):
    text = text.strip().replace("_", "")
    match = re.fullmatch(r"(\d+)?'([dhb])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"d": 10, "h": 16, "b": 2}[match.group(2)])
    return int(text)


@pytest.fixture(scope="module")
def package():
    text = PACKAGE.read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+(?:int|logic(?:\s*\[[^\]]+\])?)\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = literal(value)
        except ValueError:
            # Take a parameter named by another, and a sum of a literal and a cast parameter, as in the ID
            # register's value
            if value.strip() in values:
                values[name] = values[value.strip()]
            match = re.fullmatch(r"\s*(\S+)\s*\+\s*\d+'\((\w+)\)\s*", value)
            if match and match.group(2) in values:
                values[name] = literal(match.group(1)) + values[match.group(2)]
    structs = {}
    for body, name in re.findall(r"typedef struct packed \{(.*?)\}\s*(\w+);", text, re.S):
        structs[name] = re.findall(r"^\s*(?:logic|\w+_t)\s*(?:\[\d+:0\])?\s*(\w+);", body, re.M)
    return values, structs


def test_families(package):
    values, _ = package
    for number, name in enumerate(fields.FAMILIES):
        assert values[name] == number, name


def test_sizes(package):
    values, _ = package
    assert values["INT_PHYS"] == fields.INT_PHYS
    assert values["VEC_PHYS"] == fields.VEC_PHYS
    assert values["PRED_PHYS"] == fields.PRED_PHYS
    assert values["INT_BANKS"] == fields.BANK_COUNT[fields.CLS_INT]
    assert values["VEC_BANKS"] == fields.BANK_COUNT[fields.CLS_VEC]
    assert values["PRED_BANKS"] == fields.BANK_COUNT[fields.CLS_PRED]
    assert values["CKPT_COUNT"] == fields.CKPT_COUNT
    assert values["CREDITS_AFTER_RESET"] == fields.CREDITS_AFTER_RESET
    assert values["FE_SLOT_BITS"] == fields.FE_SLOT_BITS
    assert values["UOP_BITS"] == fields.UOP_BITS
    assert values["PRED_ARCH"] == fields.PRED_ARCH
    assert values["ARCH_NZCV"] == fields.ARCH_NZCV
    assert values["RP_ID_VALUE"] == fields.RP_ID_BASE + values["RENAME_WIDTH"]
    for name in ("RP_ID", "RP_CONTROL", "RP_BIST_CTRL", "RP_BIST_STATUS", "RP_BIST_FAIL0",
                 "RP_BIST_FAIL1", "RP_SCRATCH"):
        assert values[name] == getattr(fields, name), name
    for name in ("CLS_NONE", "CLS_INT", "CLS_VEC", "CLS_PRED"):
        assert values[name] == getattr(fields, name), name


def test_struct_order(package):
    _, structs = package
    assert structs["fe_slot_t"] == ["meta", "fault", "taken", "valid", "instr"]
    assert structs["uop_t"] == ["imm", "slot", "fetch_tag", "fused", "log_pos", "ckpt_idx", "ckpt_valid",
                                "src2", "src1", "src0", "old_tag", "dst_tag", "dst_cls", "func"]
    assert structs["arch_uop_t"] == ["valid", "first", "last", "move", "cond_branch", "src_reg", "uop"]


def test_uop_packing_round_trip():
    uop = fields.Uop(func=0x7FF, dst_cls=3, dst_tag=0x1FF, old_tag=0x155, src=[0x7FF, 0x2AA, 0x555],
                     ckpt_valid=1, ckpt_idx=63, log_pos=0x1AB, fused=1, fetch_tag=0x3FFF, slot=5,
                     imm=0x2ABC, first=0, last=1, move=1, cond_branch=0, src_reg=[1, 0, 1])
    value = uop.pack_arch()
    assert value >> 119 == 1
    assert value & 0x7FF == 0x7FF
    assert (value >> 98) & 0x3FFF == 0x2ABC
    assert fields.Uop.unpack_arch(value) == uop
    slot = fields.FetchSlot(instr=0xDEADBEEF, valid=1, taken=1, fault=2, meta=0x5A)
    assert slot.pack() == (0x5A << 36) | (2 << 34) | (1 << 33) | (1 << 32) | 0xDEADBEEF
    assert fields.FetchSlot.unpack(slot.pack()) == slot


def test_map_layout():
    maps = {fields.CLS_INT: list(range(32)), fields.CLS_VEC: [i + 100 for i in range(32)],
            fields.CLS_PRED: [i + 50 for i in range(17)]}
    value = fields.pack_map(maps)
    assert value < (1 << fields.MAP_BITS)
    assert (value >> (9 * 5)) & 0x1FF == 5
    assert (value >> (288 + 9 * 7)) & 0x1FF == 107
    assert (value >> (576 + 7 * 16)) & 0x7F == 66
    assert fields.unpack_map(value) == maps
