"""Register port map and memory test."""

from .fields import (RP_BIST_CTRL, RP_BIST_FAIL0, RP_BIST_FAIL1, RP_BIST_STATUS, RP_CONTROL,
                     RP_ID, RP_ID_BASE, RP_SCRATCH)

CONTROL_RESET = 0x3
FUSION_EN = 1 << 0
MOVE_ELIM_EN = 1 << 1

BUSY = 1 << 0
DONE = 1 << 1
FAIL = 1 << 2
REFUSED = 1 << 3
CORE_RESET = 1 << 4

CHECKPOINT_MACROS = 26
MACRO_WORDS = 64
MACRO_BITS = 28

# March C- elements: ascending (1) or descending (0), then operations
MARCH_C_MINUS = [
    (1, ["w0"]),
    (1, ["r0", "w1"]),
    (1, ["r1", "w0"]),
    (0, ["r0", "w1"]),
    (0, ["r1", "w0"]),
    (1, ["r0"]),
]


def march_operations():
    return sum(len(ops) for _, ops in MARCH_C_MINUS) * MACRO_WORDS


class Macro:
    """A 64 x 28 memory, optionally with one bit stuck at a value."""

    def __init__(self, stuck_bit=None, stuck_value=0):
        self.words = [0] * MACRO_WORDS
        self.stuck_bit = stuck_bit
        self.stuck_value = stuck_value

    def _force(self, word):
        if self.stuck_bit is None:
            return word
        mask = 1 << self.stuck_bit
        return (word | mask) if self.stuck_value else (word & ~mask)

    def write(self, address, word):
        self.words[address] = self._force(word)

    def read(self, address):
        return self._force(self.words[address])


def march(macros):
    """Run March C- on every macro in parallel; return the fail flag of each."""
    ones = (1 << MACRO_BITS) - 1
    fails = [0] * len(macros)
    for ascending, operations in MARCH_C_MINUS:
        addresses = range(MACRO_WORDS) if ascending else range(MACRO_WORDS - 1, -1, -1)
        for address in addresses:
            for operation in operations:
                word = ones if operation[1] == "1" else 0
                for number, macro in enumerate(macros):
                    if operation[0] == "w":
                        macro.write(address, word)
                    elif macro.read(address) != word:
                        fails[number] = 1
    return fails


class RegisterPort:
    """Registers of the rp_clk domain, one access at a time."""

    def __init__(self, width=8):
        self.width = width
        self.macros = CHECKPOINT_MACROS + width
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.scratch = 0
        self.status = 0
        self.fails = 0

    def read(self, address, core_reset=False):
        status = self.status | (CORE_RESET if core_reset else 0)
        return {
            RP_ID: RP_ID_BASE + self.width,
            RP_CONTROL: self.control,
            RP_BIST_CTRL: 0,
            RP_BIST_STATUS: status,
            RP_BIST_FAIL0: self.fails & 0xFFFF_FFFF,
            RP_BIST_FAIL1: self.fails >> 32,
            RP_SCRATCH: self.scratch,
        }.get(address & 0xFFF, 0)

    def write(self, address, value, core_reset=False):
        address &= 0xFFF
        value &= 0xFFFF_FFFF
        if address == RP_CONTROL:
            self.control = value & (FUSION_EN | MOVE_ELIM_EN)
        elif address == RP_SCRATCH:
            self.scratch = value
        elif address == RP_BIST_CTRL and value & 1:
            if self.status & BUSY or core_reset:
                self.status |= REFUSED
            else:
                self.status = BUSY
                self.fails = 0

    def bist_result(self, core_empty, fails=None):
        """The core domain's answer to an accepted request."""
        if not self.status & BUSY:
            return
        if not core_empty:
            self.status = REFUSED
            self.fails = 0
            return
        self.fails = 0
        for number, flag in enumerate(fails or []):
            self.fails |= flag << number
        self.status = DONE | (FAIL if self.fails else 0)

    def core_reset_seen(self):
        if self.status & BUSY:
            self.status = REFUSED
            self.fails = 0

    @property
    def fusion_en(self):
        return bool(self.control & FUSION_EN)

    @property
    def move_elim_en(self):
        return bool(self.control & MOVE_ELIM_EN)
