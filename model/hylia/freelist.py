"""Banked free lists and reference counts."""

from .fields import ARCH_COUNT, BANK_COUNT, CLS_PRED, PHYS_COUNT, PRED_SHORT_LIMIT, PRESELECTED


class RenameError(Exception):
    pass


def reset_tag(cls, arch):
    """Tag of an architectural register after reset, interleaved over the banks of its class."""
    banks = BANK_COUNT[cls]
    return (arch % banks) * (PHYS_COUNT[cls] // banks) + arch // banks


class FreeLists:
    """Free tags per class and bank, with the pre-selected tags of each bank.

    Tag t belongs to bank t / (tags per bank). After reset architectural register
    n of every class maps reset_tag(cls, n), which puts register n in bank
    n mod banks, and every other tag is free. Integer and vector tags carry a
    2-bit reference count. Predicate and flag tags are never shared, so they
    need none.
    """

    def __init__(self):
        self.free = {}
        self.pre = {}
        self.count = {}
        for cls, total in PHYS_COUNT.items():
            banks = BANK_COUNT[cls]
            self.free[cls] = [set() for _ in range(banks)]
            self.pre[cls] = [[] for _ in range(banks)]
            self.count[cls] = [0] * total
            held = {reset_tag(cls, arch) for arch in range(ARCH_COUNT[cls])}
            for tag in range(total):
                if tag in held:
                    self.count[cls][tag] = 1
                else:
                    self.free[cls][tag // (total // banks)].add(tag)
            for bank in range(banks):
                self._refill(cls, bank)

    def bank_of(self, cls, tag):
        return tag // (PHYS_COUNT[cls] // BANK_COUNT[cls])

    def _refill(self, cls, bank):
        vector = self.free[cls][bank]
        chosen = self.pre[cls][bank]
        while len(chosen) < PRESELECTED[cls] and vector:
            tag = min(vector)
            vector.discard(tag)
            chosen.append(tag)

    def rank_after(self, cls, rotated, limit=PRED_SHORT_LIMIT):
        """The rotated bank, or the bank with the most free tags (ties to the lowest) when another bank
        holds more than limit tags more than the rotated one. Pre-selected tags are not counted."""
        sizes = [len(vector) for vector in self.free[cls]]
        if max(sizes) > sizes[rotated] + limit:
            return sizes.index(max(sizes))
        return rotated

    def available(self, cls, bank):
        return len(self.pre[cls][bank])

    def take(self, cls, bank, tag=None):
        """Take a pre-selected tag of a bank (the first one, or the named one)."""
        chosen = self.pre[cls][bank]
        if tag is None:
            if not chosen:
                raise RenameError(f"bank {bank} of class {cls} has no pre-selected tag")
            tag = chosen.pop(0)
        elif tag in chosen:
            chosen.remove(tag)
        elif tag in self.free[cls][bank]:
            self.free[cls][bank].discard(tag)
        else:
            raise RenameError(f"tag {tag} of class {cls} is not free")
        self.count[cls][tag] = 1
        return tag

    def refill_all(self):
        for cls in self.pre:
            for bank in range(BANK_COUNT[cls]):
                self._refill(cls, bank)

    def is_free(self, cls, tag):
        bank = self.bank_of(cls, tag)
        return tag in self.free[cls][bank] or tag in self.pre[cls][bank]

    def add_reference(self, cls, tag):
        if cls == CLS_PRED:
            raise RenameError("predicate and flag tags are never shared")
        if self.count[cls][tag] == 0:
            raise RenameError(f"reference to free tag {tag} of class {cls}")
        if self.count[cls][tag] >= 3:
            raise RenameError(f"reference count of tag {tag} of class {cls} wraps")
        self.count[cls][tag] += 1

    def release(self, cls, tag):
        """Drop one reference, and return the tag to its bank at zero."""
        if self.is_free(cls, tag) or self.count[cls][tag] == 0:
            raise RenameError(f"tag {tag} of class {cls} freed twice")
        self.count[cls][tag] -= 1
        if self.count[cls][tag] == 0:
            bank = self.bank_of(cls, tag)
            self.free[cls][bank].add(tag)
            self._refill(cls, bank)

    def free_count(self, cls):
        return sum(len(v) + len(p) for v, p in zip(self.free[cls], self.pre[cls]))
