#!/usr/bin/env python3
"""Test vectors of Hylia-DRN."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from hylia import asm  # noqa: E402
from hylia.asm import CONDITIONS, PAIR_NOALLOCATE, PAIR_OFFSET, PAIR_POST, PAIR_PRE, SP, XZR  # noqa: E402
from hylia.decode import decode  # noqa: E402
from hylia.fields import FetchSlot  # noqa: E402
from hylia.frontend import fusible_pairs, instructions  # noqa: E402
from hylia.pipeline import run_stream  # noqa: E402
from hylia.vectors import write_case  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SIZE_LIMIT = 1 << 20


class Program:
    """Fetch slots in program order, whole fetch groups at the end."""

    def __init__(self, rng):
        self.rng = rng
        self.slots = []

    def add(self, instr, taken=0, meta=None, fault=0):
        if meta is None:
            meta = self.rng.randrange(256)
        self.slots.append(FetchSlot(instr, 1, taken, fault, meta))

    def invalid(self, instr=0):
        self.slots.append(FetchSlot(instr, 0, 0, 0, 0))

    @property
    def slot(self):
        return len(self.slots) % 8

    def pad(self, filler):
        while self.slot:
            self.add(filler())

    def to_slot(self, slot, filler):
        while self.slot != slot:
            self.add(filler())


def single(instr):
    return len(decode(instr).ops) == 1


# Single-micro-op instructions that fuse with nothing
class Filler:
    def __init__(self, rng, registers=range(5, 29)):
        self.rng = rng
        self.registers = list(registers)

    def __call__(self):
        rng = self.rng
        pick = lambda: rng.choice(self.registers)
        kind = rng.randrange(5)
        if kind == 0:
            return asm.log_reg(0b10, pick(), pick(), pick())
        if kind == 1:
            return asm.madd(pick(), pick(), pick(), pick())
        if kind == 2:
            return asm.ldr_uimm(pick(), pick(), rng.randrange(64))
        if kind == 3:
            return asm.str_uimm(pick(), SP, rng.randrange(64))
        return asm.sub_reg(pick(), pick(), pick())


def branch_offset(rng):
    return rng.choice([rng.randrange(-(1 << 18), 1 << 18), rng.randrange(-64, 64)])


# Workload: single micro-ops with dependencies, moves and branches
def workload(rng, groups=2048):
    program = Program(rng)
    recent = [1, 2, 3, 4]
    vectors = [0, 1, 2, 3]

    def source():
        return rng.choice(recent[-6:]) if rng.random() < 0.7 else rng.randrange(0, 31)

    def written(register):
        recent.append(register)
        del recent[:-12]

    def destination():
        return rng.randrange(0, 29)

    while len(program.slots) < 8 * groups:
        roll = rng.random()
        if roll < 0.20:
            target = destination()
            instr = asm.add_imm(target, source(), rng.randrange(4096), op=rng.randrange(2))
            written(target)
        elif roll < 0.33:
            target = destination()
            instr = rng.choice([asm.add_reg, asm.sub_reg])(target, source(), source())
            written(target)
        elif roll < 0.38:
            target = destination()
            instr = asm.log_reg(rng.choice([0b00, 0b10]), target, source(), source(), shift=rng.randrange(4),
                                imm6=rng.randrange(8))
            written(target)
        elif roll < 0.43:
            target = destination()
            instr = asm.madd(target, source(), source(), source())
            written(target)
        elif roll < 0.55:
            target = destination()
            instr = asm.ldr_uimm(target, rng.choice([source(), SP]), rng.randrange(512))
            written(target)
        elif roll < 0.62:
            instr = asm.str_uimm(source(), rng.choice([source(), SP]), rng.randrange(512))
        elif roll < 0.71:
            target = rng.randrange(1, 29)
            instr = asm.mov_reg(target, rng.choice([s for s in recent[-6:] if s != 31] or [1]))
            written(target)
        elif roll < 0.73:
            target = rng.randrange(1, 29)
            instr = asm.mov_reg(target, source() or 1, sf=0)
            written(target)
        elif roll < 0.77:
            instr = rng.choice([
                asm.log_imm(0b11, XZR, source(), n=1, immr=rng.randrange(64), imms=rng.randrange(63)),
                asm.ccmp_imm(source(), rng.randrange(32), rng.randrange(16), rng.randrange(14)),
                asm.ands_reg(XZR, source(), source()),
            ])
        elif roll < 0.80:
            target = destination()
            instr = asm.csel(target, source(), source(), rng.randrange(14))
            written(target)
        elif roll < 0.90:
            kind = rng.randrange(4)
            if kind == 0:
                instr = asm.b_cond(rng.randrange(14), branch_offset(rng))
            elif kind == 1:
                instr = asm.cb(source(), branch_offset(rng), nonzero=rng.randrange(2))
            elif kind == 2:
                instr = asm.tb(source(), rng.randrange(64), rng.randrange(-8192, 8192), rng.randrange(2))
            else:
                instr = asm.cb(source(), branch_offset(rng), nonzero=1, sf=0)
        elif roll < 0.95:
            target = rng.randrange(32)
            first, second = rng.choice(vectors), rng.choice(vectors)
            instr = rng.choice([
                asm.simd_three_same(target, first, second, opcode=rng.choice([0b10000, 0b11010])),
                asm.fp_three_source(target, first, second, rng.choice(vectors)),
                asm.fp_two_source(target, first, second),
            ])
            vectors.append(target)
            del vectors[:-6]
        else:
            target = rng.randrange(32)
            instr = asm.sve_mov(target, rng.choice(vectors))
            vectors.append(target)
            del vectors[:-6]
        assert single(instr), hex(instr)
        program.add(instr)
    return program.slots


# Fusion: every pair in every lane pair, and near misses
def fusion(rng):
    program = Program(rng)
    filler = Filler(rng)
    pairs = pair_makers(rng)

    # Fused pairs at lanes 0-1 to 6-7
    for name, make in pairs.items():
        for lane in range(7):
            program.to_slot(lane, filler)
            first, second = make()
            program.add(first)
            program.add(second)
            program.pad(filler)

    # Offsets at the edge of the fused form
    for offset in (1023, -1024, 1024, -1025, 1 << 17):
        program.add(asm.cmp_imm(3, 17))
        program.add(asm.b_cond(CONDITIONS["ne"], offset))
    for offset in (2047, -2048, 2048, -2049):
        program.add(asm.cmp_reg(3, 4))
        program.add(asm.b_cond(CONDITIONS["lt"], offset))
    program.pad(filler)

    # Near misses
    misses = [
        (asm.cmp_reg(3, 4, shift=0, imm6=2), asm.b_cond(1, 4)),
        (asm.cmp_reg(3, 4, shift=1, imm6=0), asm.b_cond(1, 4)),
        (asm.cmp_imm(3, 1, shift=1), asm.b_cond(1, 4)),
        (asm.add_ext(XZR, 3, 4, s=1, op=1), asm.b_cond(1, 4)),
        (asm.subs_imm(3, 3, 1), asm.b_cond(1, 4)),
        (asm.cmp_imm(3, 1), asm.cb(3, 4)),
        (asm.cmp_imm(3, 1), asm.b_cond(1, 4) | 0x10),
        (asm.movprfx_predicated(1, 2, 3), asm.sve_binary(1, 0, 4)),
        (asm.movprfx(1, 2), asm.sve_binary(3, 0, 4)),
        (asm.movprfx(1, 2), asm.sve_binary(1, 0, 1)),
        (asm.adrp(1, 5), asm.add_imm(2, 2, 8)),
        (asm.adrp(1, 5), asm.add_imm(1, 2, 8)),
        (asm.adrp(1, 5), asm.add_imm(1, 1, 8, sf=0)),
        (asm.adrp(1, 5), asm.add_imm(1, 1, 8, s=1)),
        (asm.adrp(1, 5), asm.sub_imm(1, 1, 8)),
        (asm.adr(1, 5), asm.add_imm(1, 1, 8)),
        (asm.adrp(XZR, 5), asm.add_imm(SP, SP, 8)),
        (asm.movz(1, 5), asm.movk(2, 5, 1)),
        (asm.movz(1, 5, sf=0), asm.movk(1, 5, 1)),
        (asm.movn(1, 5), asm.movk(1, 5, 1)),
        (asm.movk(1, 5), asm.movk(1, 5, 1)),
        (asm.movz(XZR, 5), asm.movk(XZR, 5, 1)),
    ]
    for first, second in misses:
        if program.slot == 7:
            program.add(filler())
        program.add(first)
        program.add(second)
    program.pad(filler)

    # Near misses by position: across fetch groups, a hole, a fault
    for make in pairs.values():
        program.to_slot(7, filler)
        first, second = make()
        program.add(first)
        program.add(second)
        program.to_slot(3, filler)
        first, second = make()
        program.add(first)
        program.invalid(second)
        program.add(second)
        program.to_slot(1, filler)
        first, second = make()
        program.add(first)
        program.add(second, fault=rng.randrange(1, 4))
        program.pad(filler)

    # Chains where the older pair wins
    program.add(asm.movz(6, 1))
    program.add(asm.movk(6, 2, 1))
    program.add(asm.movk(6, 3, 2))
    program.add(asm.adrp(7, 9))
    program.add(asm.add_imm(7, 7, 16))
    program.add(asm.add_imm(7, 7, 16))
    program.pad(filler)

    # Pairs with fusion at every lane and back to back
    for _ in range(16):
        for _ in range(4):
            first, second = rng.choice(list(pairs.values()))()
            program.add(first)
            program.add(second)
    return program.slots


def pair_makers(rng):
    """A random instance of each fusible pair, by name."""

    def register():
        return rng.randrange(1, 29)

    def prefix():
        target, source, other = rng.sample(range(32), 3)
        if rng.random() < 0.3:
            source = target
        return asm.movprfx(target, source), asm.sve_binary(target, rng.randrange(8), other)

    def compare_immediate():
        compare = asm.add_imm(XZR, register(), rng.randrange(4096), op=rng.randrange(2), s=1, sf=rng.randrange(2))
        return compare, asm.b_cond(rng.randrange(15), rng.randrange(-1024, 1024))

    def compare_register():
        compare = asm.add_reg(XZR, register(), register(), op=rng.randrange(2), s=1, sf=rng.randrange(2))
        return compare, asm.b_cond(rng.randrange(15), rng.randrange(-2048, 2048))

    def address():
        target = rng.randrange(0, 31)
        page = asm.adrp(target, rng.randrange(-(1 << 20), 1 << 20))
        return page, asm.add_imm(target, target, rng.randrange(4096), shift=rng.randrange(2))

    def wide_constant():
        target, sf = rng.randrange(0, 31), rng.randrange(2)
        low = asm.movz(target, rng.randrange(1 << 16), rng.randrange(2 + 2 * sf), sf)
        return low, asm.movk(target, rng.randrange(1 << 16), rng.randrange(2 + 2 * sf), sf)

    return {"movprfx": prefix, "cmp_imm": compare_immediate, "cmp_reg": compare_register,
            "adrp_add": address, "movz_movk": wide_constant}


# Cracking: the forms of R1 in every lane and across groups
CRACKED = {
    "ldr_post": (lambda: [asm.ldr_post(3, 1, 8)], lambda: [asm.add_reg(5, 3, 1)]),
    "subs_bne": (lambda: [asm.subs_imm(2, 2, 1), asm.b_cond(CONDITIONS["ne"], -4)],
                 lambda: [asm.add_imm(6, 2, 1)]),
    "ldp_post": (lambda: [asm.ldp(29, 30, SP, 16, PAIR_POST)], lambda: [asm.add_reg(7, 29, 30),
                                                                       asm.add_imm(8, SP, 0)]),
    "whilelo": (lambda: [asm.whilelo(0, 4, 3)], lambda: [asm.b_cond(CONDITIONS["mi"], 12),
                                                         asm.sve_binary(9, 0, 10)]),
    "adcs": (lambda: [asm.adcs(11, 12, 13)], lambda: [asm.csel(14, 11, 12, CONDITIONS["hs"])]),
    "ldp_self": (lambda: [asm.ldp(0, 1, 0)], lambda: [asm.add_reg(15, 0, 1)]),
    "ld4_post": (lambda: [asm.ld4_post(16, 17)], lambda: [asm.simd_three_same(20, 16, 19),
                                                          asm.add_imm(18, 17, 1)]),
}


class LaneTracker:
    """Start lanes of every word under the queue read rule, for W = 5 to 8."""

    def __init__(self):
        self.used = {width: 0 for width in range(5, 9)}
        self.seen = {}
        self.length = 0

    def follow(self, slots):
        for slot in slots[self.length:]:
            if not slot.valid:
                continue
            count = len(decode(slot.instr, slot.fault).ops)
            for width, used in self.used.items():
                if used + count > width:
                    used = 0
                self.seen.setdefault(slot.instr, set()).add((width, used))
                self.used[width] = used + count
        self.length = len(slots)

    def missing(self, slots, word):
        self.follow(slots)
        count = len(decode(word).ops)
        return [(width, lane) for width in range(5, 9) for lane in range(width - count + 1)
                if (width, lane) not in self.seen.get(word, ())]


def crack(rng):
    program = Program(rng)
    filler = Filler(rng, registers=range(21, 29))

    # Every form at every lane of W = 5 to 8, after a varying run of single micro-ops
    tracker = LaneTracker()
    for name, (form, consumers) in CRACKED.items():
        word = form()[0]
        lead = 0
        while lead < 24 or tracker.missing(program.slots, word) and lead < 400:
            for _ in range(lead % 16 if lead < 24 else rng.randrange(12)):
                program.add(filler())
            for instr in form():
                program.add(instr)
            for instr in consumers():
                program.add(instr)
            lead += 1
        assert not tracker.missing(program.slots, word), name
        program.pad(filler)

    # Each form at every fetch slot, and split over a fetch-group edge
    for name, (form, consumers) in CRACKED.items():
        for slot in range(8):
            program.to_slot(slot, filler)
            for instr in form() + consumers():
                program.add(instr)
        program.pad(filler)

    # Cracked instructions back to back, so that many do not fit the lanes left
    mixed = [f for f, _ in CRACKED.values()]
    for _ in range(64):
        for instr in rng.choice(mixed)():
            program.add(instr)
        if rng.random() < 0.3:
            program.add(filler())
    program.pad(filler)

    # Other cracked forms of the table
    extra = [
        asm.add_imm(3, 4, 5, s=1), asm.add_imm(XZR, 4, 5, s=1), asm.add_reg(3, 4, 5, s=1, op=1),
        asm.add_ext(3, SP, 5, s=1), asm.log_imm(0b11, 3, 4, immr=1, imms=3), asm.ands_reg(3, 4, 5),
        asm.adc(3, 4, 5, op=1, s=1), asm.adc(XZR, 4, 5, s=1), asm.ptrue(2, set_flags=1),
        asm.sve_cmp(3, 1, 4, 5), asm.ldst_imm9(3, 0, 0b01, 3, 4, -16, PAIR_PRE),
        asm.ldst_imm9(2, 1, 0b01, 3, 4, 16, PAIR_POST), asm.ldst_imm9(3, 0, 0b00, 3, 4, 8, PAIR_PRE),
        asm.ldst_imm9(3, 0, 0b10, 3, 4, 8, PAIR_POST), asm.ldp(3, 4, 5, -16, PAIR_PRE),
        asm.stp(3, 4, SP, -16, PAIR_PRE), asm.stp(3, 4, SP, 16, PAIR_OFFSET),
        asm.ldst_pair(0b10, 1, 1, 3, 4, 5, 2, PAIR_POST), asm.ldst_pair(0b01, 0, 1, 3, 4, 5, 2, PAIR_NOALLOCATE),
    ]
    for opcode in asm.LDM_OPCODES:
        for load in (0, 1):
            for post, rm in ((0, 0), (1, XZR), (1, 9)):
                extra.append(asm.ldst_multiple(load, opcode, rng.randrange(32), rng.randrange(32),
                                               post=post, rm=rm))
    for instr in extra:
        program.add(instr)
        program.add(filler())
    program.pad(filler)

    # Micro-ops that read a result of their own instruction, and the long vector loads
    own = [
        asm.ldp(0, 1, 0), asm.ldp(0, 1, 1), asm.adcs(0, 0, 1), asm.ld4_post(0, 0),
        asm.ldst_multiple(1, 0b0000, 0, 0), asm.ldst_multiple(1, 0b0100, 0, 0, post=1, rm=XZR),
        asm.ldst_multiple(1, 0b0010, 0, 0),
    ]
    for lead in range(8):
        for instr in own:
            program.pad(filler)
            for _ in range(lead):
                program.add(filler())
            program.add(instr)
            program.add(asm.add_reg(5, 0, 1))
            program.add(asm.simd_three_same(6, 0, 3))
    program.pad(filler)
    return program.slots


# Moves: the cases of R2
def moves(rng):
    program = Program(rng)
    filler = Filler(rng, registers=range(21, 29))

    def case(instrs, leads=range(8)):
        for lead in leads:
            program.pad(filler)
            for _ in range(lead):
                program.add(filler())
            for instr in instrs:
                program.add(instr)
            program.pad(filler)

    # Three moves of one register in one group
    case([asm.mov_reg(1, 0), asm.mov_reg(2, 0), asm.mov_reg(3, 0)])
    case([asm.add_imm(0, 0, 1), asm.mov_reg(1, 0), asm.mov_reg(2, 0), asm.mov_reg(3, 0)])

    # One tag through two names
    case([asm.add_imm(0, 0, 1)] + [filler() for _ in range(8)] + [asm.mov_reg(19, 0)]
         + [filler() for _ in range(8)] + [asm.mov_reg(1, 0), asm.mov_reg(2, 19)])
    case([asm.mov_reg(19, 0), asm.mov_reg(1, 19), asm.mov_reg(2, 0)])

    # Moves of one tag in consecutive groups
    for gap in range(0, 10):
        case([asm.add_imm(0, 0, 1), asm.mov_reg(1, 0)] + [filler() for _ in range(gap)]
             + [asm.mov_reg(2, 0)] + [filler() for _ in range(gap)] + [asm.mov_reg(3, 0)], leads=[gap % 8])

    # Source written just before the move
    case([asm.add_imm(0, 1, 1), asm.mov_reg(4, 0)])
    case([asm.add_imm(0, 1, 1)] + [filler() for _ in range(7)] + [asm.mov_reg(4, 0)])

    # Moves that are never eliminated
    case([asm.mov_reg(1, 0, sf=0), asm.mov_reg(2, 1, sf=0), asm.orr_reg(3, XZR, 0, imm6=1),
          asm.orr_reg(4, 5, 0), asm.mov_reg(XZR, 0), asm.mov_reg(5, XZR), asm.add_imm(6, 0, 0),
          asm.simd_three_same(1, 0, 0, opcode=0b00011, size=2), asm.sve_logical(3, 4, 5)])

    # Moves that clear upper bits next to whole-register moves of the same registers
    case([asm.mov_reg(0, 1, sf=0)])
    case([asm.simd_three_same(0, 1, 1, opcode=0b00011, size=2, q=0)])
    case([asm.simd_three_same(0, 1, 1, opcode=0b00011, size=2, q=1)])
    case([asm.mov_reg(0, 1)])
    case([asm.sve_mov(0, 1)])

    # Vector moves
    case([asm.sve_mov(1, 0), asm.sve_mov(2, 0), asm.sve_mov(3, 0), asm.sve_mov(4, 1)])
    case([asm.simd_three_same(0, 1, 2), asm.sve_mov(5, 0)])

    # Self moves, chains and overwrites
    case([asm.mov_reg(5, 5), asm.mov_reg(6, 5), asm.mov_reg(7, 6), asm.add_imm(5, 5, 1), asm.mov_reg(8, 5)])
    case([asm.mov_reg(9, 10), asm.add_imm(10, 10, 1), asm.mov_reg(10, 9), asm.mov_reg(11, 10)])

    # Random moves among few registers, with writes between
    for _ in range(800):
        roll = rng.random()
        if roll < 0.6:
            program.add(asm.mov_reg(rng.randrange(0, 6), rng.randrange(0, 6)))
        elif roll < 0.7:
            program.add(asm.sve_mov(rng.randrange(4), rng.randrange(4)))
        elif roll < 0.85:
            program.add(asm.add_imm(rng.randrange(0, 6), rng.randrange(0, 6), 1))
        else:
            program.add(filler())
    program.pad(filler)
    for instr in [asm.mov_reg(1, 0), asm.mov_reg(2, 0), asm.mov_reg(3, 0)]:
        assert decode(instr).move
    return program.slots


# Redirect: many conditional branches
def redirect(rng, groups=1024):
    program = Program(rng)
    filler = Filler(rng, registers=range(1, 29))
    while len(program.slots) < 8 * groups:
        roll = rng.random()
        if roll < 0.25:
            program.add(rng.choice([
                asm.b_cond(rng.randrange(14), branch_offset(rng)),
                asm.cb(rng.randrange(29), branch_offset(rng), rng.randrange(2)),
                asm.tb(rng.randrange(29), rng.randrange(64), rng.randrange(-8192, 8192), rng.randrange(2)),
            ]))
        elif roll < 0.33:
            program.add(asm.mov_reg(rng.randrange(1, 29), rng.randrange(1, 29)))
        elif roll < 0.36:
            program.add(asm.sve_mov(rng.randrange(32), rng.randrange(32)))
        elif roll < 0.42:
            program.add(asm.log_imm(0b11, XZR, rng.randrange(29), immr=1, imms=2))
        elif roll < 0.46:
            program.add(asm.subs_imm(rng.randrange(29), rng.randrange(29), 1))
        elif roll < 0.48:
            program.add(asm.ldr_post(rng.randrange(29), rng.randrange(29), 8))
        elif roll < 0.50:
            program.add(asm.whilelo(rng.randrange(16), rng.randrange(29), rng.randrange(29)))
        elif roll < 0.53:
            program.add(asm.simd_three_same(rng.randrange(32), rng.randrange(32), rng.randrange(32)))
        else:
            program.add(filler())
    del program.slots[8 * groups:]
    return program.slots


# Exhaust: tags, log, checkpoints, credits and the predicate/flag banks
EXHAUST_SECTIONS = []


def exhaust(rng):
    program = Program(rng)
    EXHAUST_SECTIONS.clear()

    def section(name):
        program.pad(lambda: asm.NOP)
        EXHAUST_SECTIONS.append((name, len(program.slots) // 8))

    section("integer tags")
    for index in range(64 * 8):
        program.add(asm.add_imm(index % 29, (index + 3) % 29, index % 4096))
    section("vector tags")
    for index in range(64 * 8):
        program.add(asm.simd_three_same(index % 32, (index + 5) % 32, (index + 7) % 32))
    section("predicate and flag tags")
    for index in range(24 * 8):
        program.add(asm.ptrue(index % 16) if index % 2 else asm.cmp_imm(index % 29, 1))
    section("log entries")
    for index in range(80 * 8):
        program.add(asm.str_uimm(index % 29, SP, index % 512))
    section("checkpoints")
    for index in range(80):
        program.add(asm.cb(index % 29, 16, index % 2))
        for slot in range(7):
            program.add(asm.str_uimm(slot, SP, slot))
    section("credits")
    for index in range(24 * 8):
        program.add(asm.NOP if index % 3 else asm.str_uimm(index % 29, SP, 0))
    section("one flag writer per group")
    for index in range(128):
        program.add(asm.cmp_imm(index % 29, index % 4096))
        for lane in range(7):
            program.add(asm.add_imm((index + lane) % 29, (index + lane + 1) % 29, lane))
    section("bank stress loop")
    for repeat in range(8):
        for predicate in range(16):
            program.add(asm.ptrue(predicate))
            for index in range(7):
                if index % 2:
                    program.add(asm.cmp_reg((predicate + index) % 29, index + 1))
                else:
                    program.add(asm.cmp_imm((predicate + index) % 29, index))

    # After a reset, register n of a class is written at rotation positions where n mod 8 is the bank,
    # so that one bank holds 16 mapped tags and empties first under the writers that follow. Each block
    # also has one move in the first rename group, of x19 while it holds its reset tag, or in lane 0.
    section("integer banks")
    for bank in range(8):
        other = 0
        for position in range(128):
            if position % 8 == bank:
                program.add(asm.add_imm(position // 8, 16 + position % 8, position))
            elif position == (2 if bank == 1 else 1):
                program.add(asm.mov_reg(24, 19))
            else:
                program.add(asm.add_imm(16 + other % 8, 16 + (other + 3) % 8, other % 4096))
                other += 1
    section("vector banks")
    for bank in range(8):
        other = 0
        for position in range(128):
            if position % 8 == bank:
                program.add(asm.simd_three_same(position // 8, 16, 17))
            elif position == (5 if bank == 0 else 0):
                program.add(asm.sve_mov(24, 28))
            else:
                program.add(asm.simd_three_same(16 + other % 8, 16 + (other + 3) % 8, 17))
                other += 1
    section("integer writers")
    for index in range(64 * 8):
        program.add(asm.add_imm(16 + index % 13, 16 + (index + 5) % 13, index % 4096))
    section("vector writers")
    for index in range(64 * 8):
        program.add(asm.simd_three_same(16 + index % 16, 16 + (index + 5) % 16, 16 + (index + 9) % 16))
    section("end")
    EXHAUST_SECTIONS.pop()
    return program.slots


# Predicate loops: each rename group of W = 5 is one iteration with 1 to 5 predicate or flag writers, a
# PTRUE of P0 to P15 in turn, then compares writing NZCV and adds to fill the group
PRED_LOOP_ITERATIONS = 160


def pred_loops(rng):
    program = Program(rng)
    for writers in range(1, 6):
        for index in range(PRED_LOOP_ITERATIONS):
            predicate = index % 16
            program.add(asm.ptrue(predicate))
            for lane in range(1, 5):
                if lane < writers:
                    program.add(asm.cmp_imm((predicate + lane) % 29, lane))
                else:
                    program.add(asm.add_imm((predicate + lane) % 29, (predicate + lane + 7) % 29, lane))
        assert program.slot == 0, "a loop ends inside a fetch group"
    return program.slots


# Random: every decoded form, faults and invalid slots
def random_forms(rng):
    pick = rng.randrange
    register = lambda: pick(32)
    forms = [
        lambda: asm.add_imm(register(), register(), pick(4096), pick(2), pick(2), pick(2), pick(2)),
        lambda: asm.log_imm(pick(4), register(), register(), pick(2), pick(64), pick(64), pick(2)),
        lambda: asm.movw(rng.choice([0, 2, 3]), register(), pick(1 << 16), pick(4), pick(2)),
        lambda: asm.adr(register(), pick(-(1 << 20), 1 << 20), pick(2)),
        lambda: asm.log_reg(pick(4), register(), register(), register(), pick(4), pick(64), pick(2), pick(2)),
        lambda: asm.mov_reg(register(), register(), pick(2)),
        lambda: asm.add_reg(register(), register(), register(), pick(3), pick(64), pick(2), pick(2), pick(2)),
        lambda: asm.add_ext(register(), register(), register(), pick(8), pick(5), pick(2), pick(2), pick(2)),
        lambda: asm.adc(register(), register(), register(), pick(2), pick(2), pick(2)),
        lambda: asm.csel(register(), register(), register(), pick(16), pick(2), pick(2), pick(2)),
        lambda: asm.ccmp_reg(register(), register(), pick(16), pick(16), pick(2), pick(2)),
        lambda: asm.ccmp_imm(register(), pick(32), pick(16), pick(16), pick(2), pick(2)),
        lambda: asm.madd(register(), register(), register(), register(), pick(2), pick(8), pick(2)),
        lambda: asm.dp2(register(), register(), register(), pick(64), pick(2)),
        lambda: asm.dp1(register(), register(), pick(64), pick(2)),
        lambda: asm.b_cond(pick(16), pick(-(1 << 18), 1 << 18)),
        lambda: asm.cb(register(), pick(-(1 << 18), 1 << 18), pick(2), pick(2)),
        lambda: asm.tb(register(), pick(64), pick(-8192, 8192), pick(2)),
        lambda: asm.b(pick(-(1 << 25), 1 << 25), pick(2)),
        lambda: asm.br(register(), pick(3)),
        lambda: asm.ldst_uimm(pick(4), pick(2), pick(4), register(), register(), pick(4096)),
        lambda: asm.ldst_imm9(pick(4), pick(2), pick(4), register(), register(), pick(-256, 256), pick(4)),
        lambda: asm.ldst_pair(pick(4), pick(2), pick(2), register(), register(), register(), pick(-64, 64), pick(4)),
        lambda: asm.ldst_multiple(pick(2), rng.choice(list(asm.LDM_OPCODES)), register(), register(), pick(2), pick(4),
                                  pick(2), register()),
        lambda: asm.simd_three_same(register(), register(), register(), pick(32), pick(4), pick(2), pick(2)),
        lambda: asm.fp_two_source(register(), register(), register(), pick(16), pick(4)),
        lambda: asm.fcmp(register(), register(), pick(4), pick(2), pick(2)),
        lambda: asm.fp_three_source(register(), register(), register(), register(), pick(4), pick(2), pick(2)),
        lambda: asm.sve_binary(register(), pick(8), register(), pick(32), pick(4)),
        lambda: asm.movprfx(register(), register()),
        lambda: asm.movprfx_predicated(register(), pick(8), register(), pick(4), pick(2)),
        lambda: asm.sve_logical(register(), register(), register(), pick(4)),
        lambda: asm.sve_mov(register(), register()),
        lambda: asm.ptrue(pick(16), pick(32), pick(4), pick(2)),
        lambda: asm.whilelo(pick(16), register(), register(), pick(4), pick(2)) ^ (pick(8) << 10) ^ (pick(2) << 4),
        lambda: asm.sve_cmp(pick(16), pick(8), register(), register(), pick(8), pick(4), pick(2)),
        lambda: asm.NOP,
        lambda: pick(1 << 32),
    ]
    return forms


def random_case(rng, groups=512):
    program = Program(rng)
    forms = random_forms(rng)
    pairs = [
        lambda: (asm.movprfx(1, 2), asm.sve_binary(1, 3, 4)),
        lambda: (asm.cmp_imm(5, 7), asm.b_cond(1, 100)),
        lambda: (asm.cmp_reg(5, 6), asm.b_cond(2, -100)),
        lambda: (asm.adrp(8, 3), asm.add_imm(8, 8, 64)),
        lambda: (asm.movz(9, 1), asm.movk(9, 2, 1)),
    ]
    while len(program.slots) < 8 * groups:
        roll = rng.random()
        taken = int(rng.random() < 0.2)
        if roll < 0.06:
            program.invalid(rng.randrange(1 << 32))
        elif roll < 0.10:
            program.add(rng.randrange(1 << 32), taken, fault=rng.randrange(1, 4))
        elif roll < 0.16:
            for instr in rng.choice(pairs)():
                program.add(instr, taken)
        else:
            program.add(rng.choice(forms)(), taken)
    del program.slots[8 * groups:]
    return program.slots


CASES = {
    "workload": (11, workload),
    "fusion": (12, fusion),
    "crack": (13, crack),
    "moves": (14, moves),
    "redirect": (15, redirect),
    "exhaust": (16, exhaust),
    "random": (17, random_case),
    "pred_loops": (18, pred_loops),
}


def build(name):
    seed, maker = CASES[name]
    return maker(random.Random(seed))


def summary(name, slots, widths):
    stream = instructions(slots)
    fused = len(fusible_pairs(stream))
    uops = sum(len(i.uops) for i in stream)
    text = [f"{name}: {len(slots) // 8} fetch groups, {len(stream)} instructions, {uops} micro-ops, "
            f"{fused} fusible pairs"]
    for width in widths:
        run = run_stream(slots, width, commit_latency=20)
        text.append(f"  W={width}: {run.uops_per_cycle:.2f} micro-ops per cycle, stalls {dict(run.stalls)}")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", choices=list(CASES))
    parser.add_argument("--widths", nargs="*", type=int, default=[8])
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.only or CASES:
        slots = build(name)
        if name == "workload":
            stream = instructions(slots)
            assert all(len(i.uops) == 1 for i in stream), "workload holds a cracked instruction"
            assert not fusible_pairs(stream), "workload holds a fusible pair"
        if name == "pred_loops":
            assert not fusible_pairs(instructions(slots)), "a predicate loop holds a fusible pair"
        sizes = write_case(out, name, slots)
        for kind, size in sizes.items():
            if size >= SIZE_LIMIT:
                sys.exit(f"{name}.{kind} is {size} bytes")
        print(summary(name, slots, args.widths))
        print("  " + ", ".join(f"{name}.{kind} {size // 1024} KiB" for kind, size in sizes.items()))
        if name == "exhaust":
            print("  sections: " + ", ".join(f"{title} from group {group}" for title, group in EXHAUST_SECTIONS))
        sys.stdout.flush()


if __name__ == "__main__":
    main()
