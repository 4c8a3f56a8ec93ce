"""Stream runs: group formation, rename, commit and credits over a slot list."""

from collections import Counter, deque
from dataclasses import dataclass, field

from .frontend import compact, instructions, read_groups
from .rename import Renamer


@dataclass
class RunResult:
    width: int
    cycles: int = 0
    uops: int = 0
    groups: int = 0
    instructions: int = 0
    stalls: Counter = field(default_factory=Counter)
    renamed: list = field(default_factory=list)
    max_count: int = 0

    @property
    def uops_per_cycle(self):
        return self.uops / self.cycles if self.cycles else 0.0


def run_stream(slots, width=8, fusion_en=True, move_elim_en=True, commit_latency=8,
               credit_delay=4, keep=False, renamer=None, check=None):
    """Rename a slot list with the queue kept fed, commit after a fixed latency.

    Commit reports arrive commit_latency cycles after a group is renamed and
    credits credit_delay cycles after it. Returns throughput, stall counts and,
    with keep, the renamed groups. check, when given, is called with the
    renamer after every cycle.
    """
    renamer = renamer or Renamer(width, move_elim_en)
    stream = instructions(slots)
    result = RunResult(width, instructions=len(stream))
    commits = deque()
    credits = deque()
    cycle = 0
    last_rename = None

    def retire(now):
        while commits and commits[0][0] <= now:
            _, count = commits.popleft()
            renamer.commit(renamer.commit_reports(count))
        while credits and credits[0][0] <= now:
            renamer.return_credits(credits.popleft()[1])

    for group in read_groups(stream, width):
        lanes = compact(group, fusion_en)
        while True:
            retire(cycle)
            back_to_back = last_rename == cycle - 1
            reason = renamer.stall_reason(lanes, back_to_back)
            if reason is None:
                break
            result.stalls[reason] += 1
            if check:
                check(renamer)
            cycle += 1
            if cycle > 100 * (len(stream) + 100):
                raise RuntimeError(f"rename stalls for ever ({reason})")
        renamed = renamer.rename(lanes, back_to_back)
        last_rename = cycle
        commits.append((cycle + commit_latency, len(lanes)))
        credits.append((cycle + credit_delay, len(lanes)))
        result.uops += len(lanes)
        result.groups += 1
        if keep:
            result.renamed.append(renamed)
        if check:
            check(renamer)
        cycle += 1
    result.cycles = cycle
    while commits or credits:
        retire(cycle)
        cycle += 1
    result.max_count = renamer.max_count
    return result
