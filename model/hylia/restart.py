"""Restart of rename after a redirect, cycle by cycle."""

from dataclasses import dataclass, field

# Redirect kinds, as rdr_target encodes them
RDR_CHECKPOINT = 0
RDR_LOG = 1

# From the edge that takes a group at the north port to the cycle in which rename takes it, with the
# front end empty
FRONT_END_CYCLES = 7

# Rename takes a group from RD in the cycle after RD loads it, and dispatch sees it two cycles later
LOAD_CYCLES = 1
DISPATCH_CYCLES = 2


@dataclass
class Redirect:
    """One redirect as the recovery sees it.

    cycle is the cycle of rdr_valid. squashed is the number of log entries that it undoes, counted from
    the log head when it is applied, so the first redirect of a recovery counts the group that rename
    took in its cycle 0. trimmed is the number of written checkpoints that a log redirect releases by
    its trim, beyond those that an earlier redirect of the same recovery had still to release.
    """

    cycle: int
    kind: int
    squashed: int
    trimmed: int = 0


@dataclass
class Timeline:
    """What a recovery did, by cycle."""

    busy: list = field(default_factory=list)
    captures: list = field(default_factory=list)
    releases: list = field(default_factory=list)
    accepted: list = field(default_factory=list)
    hold_low: int = 0

    def rename_cycle(self, taken=None):
        """Cycle in which rename takes the first group, given the take edge of its fetch group."""
        first = self.hold_low + LOAD_CYCLES
        if taken is not None:
            first = max(first, taken + FRONT_END_CYCLES)
        return first

    def dispatch_cycle(self, taken=None):
        return self.rename_cycle(taken) + DISPATCH_CYCLES


def recover(width, head, redirects, has_destination, refused, limit=100000):
    """Run one recovery and return its Timeline.

    head is the log head position when the first redirect is applied. has_destination(position) tells
    whether the log entry at a position has a destination, so that the walk presents it. refused(cycle)
    tells whether the datapath refuses the walk in that cycle, which it does while commit frees tags
    (a report with a destination in the cycle before). Redirects are given in order. A later one must
    come before the first cycle in which rename may take a group after the earlier one.
    """
    depth = 64 * width
    redirects = sorted(redirects, key=lambda r: r.cycle)
    if not redirects:
        raise ValueError("a recovery needs a redirect")
    east = {r.cycle + 1: r for r in redirects}
    apply = {r.cycle + 2: r for r in redirects}
    last_apply = redirects[-1].cycle + 2

    position = head % depth
    left = 0
    arrival = None
    holding = False
    trim_on = False
    trim_left = 0
    trim_from = 0
    restore_at = None
    timeline = Timeline()
    cycle = redirects[0].cycle
    last_busy = cycle

    while True:
        applied = apply.get(cycle)
        busy = (cycle in east or applied is not None or restore_at == cycle or left > 0 or holding
                or trim_on)

        # Walk register: accept, then capture the row that arrives
        accept = holding and not refused(cycle)
        room = not holding or not refused(cycle)
        if accept:
            timeline.accepted.append(cycle)
        captured = None
        if applied is None and left > 0 and arrival == cycle:
            if room:
                lane = position % width
                below = width if lane == 0 else lane
                take = min(left, below)
                walked = [(position - 1 - n) % depth for n in range(take)]
                captured = any(has_destination(p) for p in walked)
                timeline.captures.append((cycle, (position - take) % depth, take, captured))
                position = (position - take) % depth
                left -= take
                arrival = cycle + 1 if left > 0 else None
            else:
                arrival = cycle + 2
        if captured is not None:
            holding = captured
        elif accept:
            holding = False

        # Trim, one checkpoint per cycle, never beside a redirect's squash or apply cycle
        if trim_on and cycle >= trim_from and cycle not in east and applied is None:
            if trim_left > 0:
                trim_left -= 1
                timeline.releases.append(cycle)
            else:
                trim_on = False

        # Apply: add the squashed entries, and read the top row again two cycles on
        if applied is not None:
            if left == 0 or arrival is None or arrival == cycle:
                arrival = cycle + 2
            left += applied.squashed
            if left > depth:
                raise ValueError("more entries squashed than the log holds")
            if left == 0:
                arrival = None
            if applied.kind == RDR_CHECKPOINT:
                restore_at = cycle + 1
                trim_on = False
                trim_left = 0
            else:
                trim_on = True
                trim_left += applied.trimmed
                trim_from = cycle + 3

        timeline.busy.append(busy)
        if busy:
            last_busy = cycle
        elif cycle > last_apply + 1:
            break
        cycle += 1
        if cycle - redirects[0].cycle > limit:
            raise RuntimeError("recovery does not end")

    # rn_hold is the registered busy state
    timeline.hold_low = last_busy + 2
    return timeline


__all__ = ["Redirect", "Timeline", "recover", "FRONT_END_CYCLES", "RDR_CHECKPOINT", "RDR_LOG"]
