"""Group rename, rename log, checkpoints and recovery."""

from collections import deque
from dataclasses import dataclass

from .fields import (
    ARCH_COUNT, BANK_COUNT, CKPT_COUNT, CLS_NONE, CLS_PRED, CLS_VEC, CREDITS_AFTER_RESET,
    F_MOVE, PRESELECTED, func_code, func_family, log_depth, pack_map, source_field,
)
from .freelist import FreeLists, RenameError, reset_tag

# A register source of class none (XZR) leaves rename as all zeros.
RENAMED_ZERO_SOURCE = source_field(CLS_NONE, 0)


@dataclass
class LogEntry:
    cls: int
    arch: int
    new_tag: int
    old_tag: int
    elim: int

    def pack(self):
        return (self.elim << 25) | (self.new_tag << 16) | (self.old_tag << 7) | (self.cls << 5) | self.arch


@dataclass
class Checkpoint:
    index: int
    pointer: int
    maps: dict


@dataclass
class Walk:
    position: int
    stop: int
    undo_limit: object


@dataclass
class GroupInfo:
    written: set
    increments: dict


def copy_maps(maps):
    return {cls: list(tags) for cls, tags in maps.items()}


class Renamer:
    """Transaction-level rename and recovery for rename width W (5 to 8).

    Positions and pointers are kept as absolute counts. log_pos and the
    checkpoint pointers that the hardware carries are these modulo the log
    depth of 64 x W entries.
    """

    def __init__(self, width=8, move_elim_en=True):
        if not 5 <= width <= 8:
            raise ValueError("rename width must be 5 to 8")
        self.width = width
        self.depth = log_depth(width)
        self.move_elim_en = move_elim_en
        self.maps = {cls: [reset_tag(cls, arch) for arch in range(count)] for cls, count in ARCH_COUNT.items()}
        self.tags = FreeLists()
        self.rank = {cls: 0 for cls in ARCH_COUNT}
        self.log = {}
        self.head = 0
        self.tail = 0
        self.checkpoints = [None] * CKPT_COUNT
        self.live = deque()
        self.ckpt_next = 0
        self.credits = CREDITS_AFTER_RESET
        self.walk = None
        self.restored_checkpoint = False
        self.previous = None
        self.groups = 0
        self.max_count = 1

    # State seen by rename prepare
    @property
    def log_free(self):
        return self.depth - (self.head - self.tail)

    @property
    def ckpt_avail(self):
        return self.checkpoints[self.ckpt_next] is None

    @property
    def recovery_idle(self):
        return self.walk is None and self.head == self.tail and not self.live

    def registered_count(self, cls, tag, back_to_back):
        count = self.tags.count[cls][tag]
        if back_to_back and self.previous is not None:
            count -= self.previous.increments.get((cls, tag), 0)
        return count

    def eliminations(self, lanes, back_to_back=True):
        """Moves that rename prepare eliminates, one flag per lane."""
        result = [0] * len(lanes)
        if not self.move_elim_en:
            return result
        written = set()
        recent = self.previous.written if (back_to_back and self.previous) else set()
        taken = set()
        for lane, uop in enumerate(lanes):
            if uop.move:
                (_, cls, arch), = uop.sources()[:1]
                tag = self.maps[cls][arch]
                if ((cls, arch) not in written and (cls, arch) not in recent
                        and self.registered_count(cls, tag, back_to_back) <= 1
                        and (cls, tag) not in taken):
                    result[lane] = 1
                    taken.add((cls, tag))
            if uop.dst_cls != CLS_NONE:
                written.add((uop.dst_cls, uop.dst_tag))
        return result

    def bank_needs(self, lanes):
        """Bank and pre-selected slot of every lane with a destination.

        An eliminated move counts for the rank and for the stall, but takes
        no tag, so the bank choice does not wait for the count read.
        """
        needs = {}
        order = {cls: 0 for cls in BANK_COUNT}
        for lane, uop in enumerate(lanes):
            if uop.dst_cls == CLS_NONE:
                continue
            cls = uop.dst_cls
            rank = self.rank[cls] + order[cls]
            banks = BANK_COUNT[cls]
            needs[lane] = (cls, rank % banks, order[cls] // banks)
            order[cls] += 1
        return needs, order

    def stall_reason(self, lanes, back_to_back=True):
        """Why rename prepare holds this group, or None when it can go."""
        count = len(lanes)
        if self.walk is not None:
            return "walk"
        if count > self.credits:
            return "credits"
        if count > self.log_free:
            return "log"
        needs, _ = self.bank_needs(lanes)
        for cls, bank, slot in needs.values():
            if slot >= PRESELECTED[cls] or self.tags.available(cls, bank) <= slot:
                return "tags"
        return None

    def rename(self, lanes, back_to_back=True, observed=None):
        """Rename one group (lanes in program order) and return its micro-ops.

        With observed micro-ops (as dispatched by the hardware) the tags and
        eliminations are taken from them and checked for legality instead of
        being chosen.
        """
        if not 1 <= len(lanes) <= self.width:
            raise RenameError(f"group of {len(lanes)} micro-ops")
        reason = self.stall_reason(lanes, back_to_back)
        if reason is not None and observed is None:
            raise RenameError(f"group stalls for {reason}")
        if observed is not None and reason in ("walk", "credits", "log"):
            raise RenameError(f"group renamed while it must stall for {reason}")
        if lanes[0].first != 1 or lanes[-1].last != 1:
            raise RenameError("group splits an instruction")

        if observed is None:
            elim = self.eliminations(lanes, back_to_back)
        else:
            elim = [int(func_family(u.func) == F_MOVE) for u in observed]
            self._check_eliminations(lanes, elim)
        needs, order = self.bank_needs(lanes)
        pre_snapshot = {cls: [list(p) for p in self.tags.pre[cls]] for cls in self.tags.pre}
        pred_rank = self.tags.rank_after(CLS_PRED, (self.rank[CLS_PRED] + order[CLS_PRED]) % BANK_COUNT[CLS_PRED])

        working = copy_maps(self.maps)
        before_instruction = {}
        written = set()
        increments = {}
        result = []
        checkpoint_lane = None
        branch_seen = False
        for lane, uop in enumerate(lanes):
            if uop.first:
                before_instruction = {}
            out = uop.copy()
            for number, cls, arch in uop.sources():
                if cls == CLS_NONE:
                    out.src[number] = RENAMED_ZERO_SOURCE
                else:
                    tag = before_instruction.get((cls, arch), working[cls][arch])
                    out.src[number] = source_field(cls, tag)
            out.log_pos = (self.head + lane) % self.depth
            out.ckpt_valid = 0
            out.ckpt_idx = 0
            if uop.dst_cls != CLS_NONE:
                cls, arch = uop.dst_cls, uop.dst_tag
                old = working[cls][arch]
                if elim[lane]:
                    _, source_cls, source_arch = uop.sources()[0]
                    if source_cls != cls:
                        raise RenameError("move between classes")
                    new = working[cls][source_arch]
                    increments[(cls, new)] = increments.get((cls, new), 0) + 1
                    out.func = func_code(F_MOVE, 0, int(cls == CLS_VEC))
                else:
                    bank_cls, bank, slot = needs[lane]
                    if observed is None:
                        new = pre_snapshot[bank_cls][bank][slot]
                    else:
                        new = observed[lane].dst_tag
                        self._check_new_tag(cls, new, bank, pre_snapshot)
                    self.tags.take(cls, self.tags.bank_of(cls, new), new)
                if (cls, arch) not in before_instruction:
                    before_instruction[(cls, arch)] = old
                working[cls][arch] = new
                written.add((cls, arch))
                out.dst_tag = new
                out.old_tag = old
                entry = LogEntry(cls, arch, new, old, elim[lane])
            else:
                out.dst_tag = 0
                out.old_tag = 0
                entry = LogEntry(CLS_NONE, 0, 0, 0, 0)
            self.log[self.head + lane] = entry
            if uop.cond_branch and not branch_seen:
                branch_seen = True
                index = self._checkpoint_choice(observed[lane] if observed else None)
                if index is not None:
                    checkpoint_lane = lane
                    out.ckpt_valid = 1
                    out.ckpt_idx = index
                    snapshot = copy_maps(working)
            result.append(out)

        # Counts of eliminated moves
        for (cls, tag), amount in increments.items():
            for _ in range(amount):
                self.tags.add_reference(cls, tag)
            self.max_count = max(self.max_count, self.tags.count[cls][tag])

        # Checkpoint write
        if checkpoint_lane is not None:
            index = result[checkpoint_lane].ckpt_idx
            self.checkpoints[index] = Checkpoint(index, self.head + checkpoint_lane + 1, snapshot)
            self.live.append(index)
            self.ckpt_next = (index + 1) % CKPT_COUNT

        # Advance the ranks by their class counts. The predicate rank was chosen from the free
        # tags before this group's takes, because the hardware samples them one group early.
        for cls in self.rank:
            self.rank[cls] = (self.rank[cls] + order[cls]) % BANK_COUNT[cls]
        self.rank[CLS_PRED] = pred_rank
        self.tags.refill_all()
        self.maps = working
        self.head += len(lanes)
        self.credits -= len(lanes)
        self.previous = GroupInfo(written, increments)
        self.groups += 1
        if observed is not None:
            self._compare(result, observed)
        return result

    def _checkpoint_choice(self, observed):
        """The checkpoint that a group's first branch takes, or None."""
        if observed is None:
            return self.ckpt_next if self.ckpt_avail else None
        if not observed.ckpt_valid:
            if len(self.live) < CKPT_COUNT:
                raise RenameError("first branch of a group took no checkpoint while one was free")
            return None
        if self.checkpoints[observed.ckpt_idx] is not None:
            raise RenameError(f"checkpoint {observed.ckpt_idx} taken while it is live")
        return observed.ckpt_idx

    def _check_eliminations(self, lanes, elim):
        """An observed elimination must keep every count within 2 bits."""
        written = set()
        taken = set()
        for lane, uop in enumerate(lanes):
            if elim[lane]:
                if not uop.move or not self.move_elim_en:
                    raise RenameError(f"lane {lane} eliminated but is not an enabled move")
                (_, cls, arch), = uop.sources()[:1]
                tag = self.maps[cls][arch]
                if (cls, arch) in written:
                    raise RenameError(f"lane {lane} eliminated with a source written in its group")
                if (cls, tag) in taken:
                    raise RenameError(f"lane {lane} is a second elimination of tag {tag}")
                if self.tags.count[cls][tag] > 2:
                    raise RenameError(f"lane {lane} eliminated with count {self.tags.count[cls][tag]}")
                taken.add((cls, tag))
            if uop.dst_cls != CLS_NONE:
                written.add((uop.dst_cls, uop.dst_tag))

    def _check_new_tag(self, cls, tag, bank, pre_snapshot):
        if self.tags.bank_of(cls, tag) != bank:
            raise RenameError(f"tag {tag} of class {cls} is not from bank {bank}")
        if tag not in pre_snapshot[cls][bank] and not self.tags.is_free(cls, tag):
            raise RenameError(f"tag {tag} of class {cls} is not free")

    def _compare(self, expected, observed):
        for lane, (mine, theirs) in enumerate(zip(expected, observed)):
            if mine.pack_uop() != theirs.pack_uop():
                raise RenameError(f"lane {lane}: expected {mine.pack_uop():028x}, "
                                  f"dispatched {theirs.pack_uop():028x}")

    # Dispatch credits
    def return_credits(self, count):
        if not 0 <= count <= 8:
            raise RenameError(f"credit return of {count}")
        self.credits += count
        if self.credits > CREDITS_AFTER_RESET:
            raise RenameError("more credits returned than sent")

    # Commit
    def commit_reports(self, count):
        """The cmt_free entries (class, old tag) of the next committed micro-ops."""
        reports = []
        for position in range(self.tail, min(self.tail + count, self.head)):
            entry = self.log[position]
            reports.append((entry.cls, entry.old_tag))
        return reports

    def commit(self, reports):
        if len(reports) > 8:
            raise RenameError("more than 8 commit reports in one cycle")
        for cls, old_tag in reports:
            if self.tail >= self.head:
                raise RenameError("commit of a micro-op that is not in the log")
            entry = self.log.pop(self.tail)
            if (entry.cls, entry.old_tag if entry.cls else 0) != (cls, old_tag if cls else 0):
                raise RenameError(f"commit report ({cls}, {old_tag}) does not match log "
                                  f"({entry.cls}, {entry.old_tag}) at {self.tail}")
            if cls != CLS_NONE:
                self.tags.release(cls, old_tag)
            self.tail += 1
            while self.live and self.checkpoints[self.live[0]].pointer <= self.tail:
                self.checkpoints[self.live.popleft()] = None

    # Redirects
    def absolute(self, log_pos):
        """Absolute position of a 9-bit log position that names a live micro-op."""
        position = self.tail + (log_pos - self.tail) % self.depth
        if not self.tail <= position < self.head:
            raise RenameError(f"log position {log_pos} names no live micro-op")
        return position

    def redirect(self, kind, ckpt_idx, log_pos=0):
        """Apply a redirect (kind 0: checkpoint, 1: log position)."""
        if kind == 0:
            checkpoint = self.checkpoints[ckpt_idx]
            if checkpoint is None:
                raise RenameError(f"redirect to checkpoint {ckpt_idx}, which is not live")
            new_head = checkpoint.pointer
            while self.live[-1] != ckpt_idx:
                self.checkpoints[self.live.pop()] = None
            self.ckpt_next = (ckpt_idx + 1) % CKPT_COUNT
            self.maps = copy_maps(checkpoint.maps)
            undo_limit = checkpoint.pointer
            self.restored_checkpoint = True
        else:
            new_head = self.absolute(log_pos) + (ckpt_idx & 1)
            while self.live and self.checkpoints[self.live[-1]].pointer > new_head:
                released = self.live.pop()
                self.checkpoints[released] = None
                self.ckpt_next = released
            undo_limit = self.walk.undo_limit if (self.walk and self.restored_checkpoint) else None
        if self.walk is None:
            self.walk = Walk(self.head, new_head, undo_limit)
            if kind == 1:
                self.restored_checkpoint = False
        else:
            if new_head > self.walk.stop:
                raise RenameError("a second redirect must name an older point")
            self.walk.stop = new_head
            self.walk.undo_limit = undo_limit
        self.head = new_head
        self.previous = None

    def walk_step(self):
        """Walk one log row backward, freeing new tags and undoing map entries."""
        walk = self.walk
        if walk is None:
            return []
        row_start = ((walk.position - 1) // self.width) * self.width
        low = max(walk.stop, row_start)
        freed = []
        for position in range(walk.position - 1, low - 1, -1):
            entry = self.log.pop(position)
            if entry.cls == CLS_NONE:
                continue
            self.tags.release(entry.cls, entry.new_tag)
            freed.append((entry.cls, entry.new_tag))
            if walk.undo_limit is None or position < walk.undo_limit:
                self.maps[entry.cls][entry.arch] = entry.old_tag
        walk.position = low
        if walk.position <= walk.stop:
            self.walk = None
            self.restored_checkpoint = False
        return freed

    def finish_walk(self):
        steps = 0
        while self.walk is not None:
            self.walk_step()
            steps += 1
        return steps

    # Views
    def map_bits(self):
        return pack_map(self.maps)

    def checkpoint_row(self, index):
        """The 704-bit checkpoint row: map, then the 9-bit log pointer."""
        checkpoint = self.checkpoints[index]
        return pack_map(checkpoint.maps) | ((checkpoint.pointer % self.depth) << 695)

    def conservation(self):
        """Every tag is free, mapped, or held by an in-flight log entry."""
        for cls in ARCH_COUNT:
            held = set(self.maps[cls])
            for position in range(self.tail, self.head):
                entry = self.log[position]
                if entry.cls == cls:
                    held.add(entry.old_tag)
                    held.add(entry.new_tag)
            if self.walk is not None:
                for position in range(self.walk.stop, self.walk.position):
                    entry = self.log[position]
                    if entry.cls == cls:
                        held.add(entry.new_tag)
                        held.add(entry.old_tag)
            free = self.tags.free_count(cls)
            total = len(self.tags.count[cls])
            for tag in range(total):
                is_free = self.tags.is_free(cls, tag)
                if is_free and tag in held:
                    raise RenameError(f"tag {tag} of class {cls} is free but held")
                if not is_free and tag not in held:
                    raise RenameError(f"tag {tag} of class {cls} leaked")
            if free + len(held) != total:
                raise RenameError(f"class {cls}: {free} free and {len(held)} held of {total}")
