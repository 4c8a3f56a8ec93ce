"""Instruction queue read rule, fusion and compaction."""

from dataclasses import dataclass

from .decode import slot_uops
from .fusion import fused_uop


@dataclass
class Instruction:
    line: int
    slot: object
    uops: list

    @property
    def fetch_group(self):
        return self.line // 8


def instructions(slots, first_line=0):
    """The valid slots of a slot list as Instructions, in program order."""
    result = []
    for offset, slot in enumerate(slots):
        if slot.valid:
            line = first_line + offset
            result.append(Instruction(line, slot, slot_uops(slot, line)))
    return result


def neighbours(first, second):
    """Same fetch group and adjacent slots."""
    return first.fetch_group == second.fetch_group and second.line == first.line + 1


def read_groups(stream, width):
    """Split a queue that is kept fed into the groups that it reads.

    An instruction is read only when all its micro-ops fit in the lanes that
    are left, so a group holds at most width instructions.
    """
    groups = []
    current = []
    used = 0
    for instruction in stream:
        count = len(instruction.uops)
        if current and used + count > width:
            groups.append(current)
            current = []
            used = 0
        current.append(instruction)
        used += count
    if current:
        groups.append(current)
    return groups


def compact(group, fusion_en=True):
    """The micro-ops of one read group after fusion, in lane order."""
    lanes = []
    index = 0
    while index < len(group):
        instruction = group[index]
        if fusion_en and index + 1 < len(group) and neighbours(instruction, group[index + 1]):
            fused = fused_uop(instruction.slot, group[index + 1].slot, instruction.line)
            if fused is not None:
                lanes.append(fused)
                index += 2
                continue
        lanes.extend(uop.copy() for uop in instruction.uops)
        index += 1
    return lanes


def fusible_pairs(stream):
    """Every (instruction, fused micro-op) that fuses with its successor, at the instruction level."""
    pairs = []
    index = 0
    while index + 1 < len(stream):
        first, second = stream[index], stream[index + 1]
        fused = fused_uop(first.slot, second.slot, first.line) if neighbours(first, second) else None
        if fused is not None:
            pairs.append((first, fused))
            index += 2
        else:
            index += 1
    return pairs
