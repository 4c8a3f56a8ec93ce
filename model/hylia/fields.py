"""Field maps of the package, as Python constants and packers."""

from dataclasses import dataclass, field, replace

# Sizing
RENAME_WIDTH = 8
FETCH_SLOTS = 8
FE_TAG_MODULUS = 1 << 14

# Register classes
CLS_NONE = 0
CLS_INT = 1
CLS_VEC = 2
CLS_PRED = 3

INT_ARCH = 32
VEC_ARCH = 32
PRED_ARCH = 17
ARCH_NZCV = 16
ARCH_COUNT = {CLS_INT: INT_ARCH, CLS_VEC: VEC_ARCH, CLS_PRED: PRED_ARCH}

INT_PHYS = 384
VEC_PHYS = 384
PRED_PHYS = 128
PHYS_COUNT = {CLS_INT: INT_PHYS, CLS_VEC: VEC_PHYS, CLS_PRED: PRED_PHYS}
BANK_COUNT = {CLS_INT: 8, CLS_VEC: 8, CLS_PRED: 4}
PRESELECTED = {CLS_INT: 1, CLS_VEC: 1, CLS_PRED: 2}
PRED_SHORT_LIMIT = 3
TAG_WIDTH = {CLS_INT: 9, CLS_VEC: 9, CLS_PRED: 7}

MAP_BITS = INT_ARCH * 9 + VEC_ARCH * 9 + PRED_ARCH * 7
CKPT_COUNT = 64
CREDITS_AFTER_RESET = 64

FE_SLOT_BITS = 44
UOP_BITS = 112
ARCH_UOP_BITS = 120
VECTOR_LINE_BITS = 136

# Function families (func[10:6])
FAMILIES = [
    "F_OTHER", "F_FAULT", "F_ADDI", "F_LOGI", "F_MOVW", "F_ADR", "F_LOGR",
    "F_ADDR", "F_ADDX", "F_ADC", "F_CSEL", "F_CCMP", "F_DP3", "F_DP12",
    "F_BCOND", "F_CB", "F_TB", "F_B", "F_BR", "F_LDST", "F_LDSTI", "F_LDP",
    "F_LDM", "F_FP", "F_SVE_BIN", "F_SVE_PRFX", "F_SVE_LOG", "F_SVE_PTRUE",
    "F_SVE_WHILE", "F_SVE_CMP", "F_WB", "F_MOVE",
]
for _number, _name in enumerate(FAMILIES):
    globals()[_name] = _number

# Register-port map
RP_ID = 0x000
RP_CONTROL = 0x001
RP_BIST_CTRL = 0x002
RP_BIST_STATUS = 0x003
RP_BIST_FAIL0 = 0x004
RP_BIST_FAIL1 = 0x005
RP_SCRATCH = 0x006
RP_ID_BASE = 0x4859_0100


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def log_depth(width):
    return 64 * width


def func_code(family, flags, sub):
    return (family << 6) | (flags << 5) | sub


def func_family(func):
    return func >> 6


def source_field(cls, number):
    return (cls << 9) | number


# Fetch slot
@dataclass
class FetchSlot:
    instr: int = 0
    valid: int = 0
    taken: int = 0
    fault: int = 0
    meta: int = 0

    def pack(self):
        return (self.meta << 36) | (self.fault << 34) | (self.taken << 33) | (self.valid << 32) | self.instr

    @staticmethod
    def unpack(value):
        return FetchSlot(instr=bits(value, 31, 0), valid=bits(value, 32, 32),
                         taken=bits(value, 33, 33), fault=bits(value, 35, 34),
                         meta=bits(value, 43, 36))


# Micro-op, with the front-end flags of arch_uop_t
@dataclass
class Uop:
    func: int = 0
    dst_cls: int = CLS_NONE
    dst_tag: int = 0
    old_tag: int = 0
    src: list = field(default_factory=lambda: [0, 0, 0])
    ckpt_valid: int = 0
    ckpt_idx: int = 0
    log_pos: int = 0
    fused: int = 0
    fetch_tag: int = 0
    slot: int = 0
    imm: int = 0
    valid: int = 1
    first: int = 1
    last: int = 1
    move: int = 0
    cond_branch: int = 0
    src_reg: list = field(default_factory=lambda: [0, 0, 0])

    def copy(self):
        return replace(self, src=list(self.src), src_reg=list(self.src_reg))

    def pack_uop(self):
        value = self.imm
        for width, part in ((3, self.slot), (14, self.fetch_tag), (1, self.fused),
                            (9, self.log_pos), (6, self.ckpt_idx), (1, self.ckpt_valid),
                            (11, self.src[2]), (11, self.src[1]), (11, self.src[0]),
                            (9, self.old_tag), (9, self.dst_tag), (2, self.dst_cls),
                            (11, self.func)):
            assert 0 <= part < (1 << width), (width, part)
            value = (value << width) | part
        return value

    def pack_arch(self):
        src_reg = self.src_reg[0] | (self.src_reg[1] << 1) | (self.src_reg[2] << 2)
        head = (self.valid << 7) | (self.first << 6) | (self.last << 5) | (self.move << 4) \
            | (self.cond_branch << 3) | src_reg
        return (head << UOP_BITS) | self.pack_uop()

    @staticmethod
    def unpack_arch(value):
        uop = Uop()
        head = value >> UOP_BITS
        uop.valid = bits(head, 7, 7)
        uop.first = bits(head, 6, 6)
        uop.last = bits(head, 5, 5)
        uop.move = bits(head, 4, 4)
        uop.cond_branch = bits(head, 3, 3)
        uop.src_reg = [bits(head, 0, 0), bits(head, 1, 1), bits(head, 2, 2)]
        uop.func = bits(value, 10, 0)
        uop.dst_cls = bits(value, 12, 11)
        uop.dst_tag = bits(value, 21, 13)
        uop.old_tag = bits(value, 30, 22)
        uop.src = [bits(value, 41, 31), bits(value, 52, 42), bits(value, 63, 53)]
        uop.ckpt_valid = bits(value, 64, 64)
        uop.ckpt_idx = bits(value, 70, 65)
        uop.log_pos = bits(value, 79, 71)
        uop.fused = bits(value, 80, 80)
        uop.fetch_tag = bits(value, 94, 81)
        uop.slot = bits(value, 97, 95)
        uop.imm = bits(value, 111, 98)
        return uop

    def sources(self):
        """Register sources as (field index, class, number)."""
        return [(n, self.src[n] >> 9, self.src[n] & 0x1FF) for n in range(3) if self.src_reg[n]]


def pack_map(maps):
    value = 0
    for number, tag in enumerate(maps[CLS_INT]):
        value |= tag << (9 * number)
    for number, tag in enumerate(maps[CLS_VEC]):
        value |= tag << (288 + 9 * number)
    for number, tag in enumerate(maps[CLS_PRED]):
        value |= tag << (576 + 7 * number)
    return value


def unpack_map(value):
    return {
        CLS_INT: [bits(value, 9 * n + 8, 9 * n) for n in range(INT_ARCH)],
        CLS_VEC: [bits(value, 288 + 9 * n + 8, 288 + 9 * n) for n in range(VEC_ARCH)],
        CLS_PRED: [bits(value, 576 + 7 * n + 6, 576 + 7 * n) for n in range(PRED_ARCH)],
    }
