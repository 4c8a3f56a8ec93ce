"""Rename consistency check of a dispatched micro-op stream."""

from .freelist import RenameError
from .rename import Renamer


class StreamChecker:
    """Follows dispatched groups, commits and redirects, and raises RenameError on a fault.

    In the default mode every tag and elimination is taken from the
    dispatched micro-ops and checked for legality: sources name the current
    mappings, old tags the previous ones, new tags are free and drawn from the
    bank that the rank rule gives, counts stay within 2 bits, log positions
    and checkpoints follow in order. With exact set, the dispatched micro-ops
    must also equal the model's own choice, which holds only when frees and
    groups reach the model in the same cycles as the hardware. The predicate
    rank depends on the free tags when the group before was renamed, so its
    bank check needs that timing in either mode.
    """

    def __init__(self, width=8, move_elim_en=True, exact=False):
        self.renamer = Renamer(width, move_elim_en)
        self.exact = exact
        self.groups = 0

    def group(self, lanes, dispatched, back_to_back=True):
        if len(lanes) != len(dispatched):
            raise RenameError(f"group of {len(lanes)} micro-ops dispatched as {len(dispatched)}")
        if self.exact:
            expected = self.renamer.rename(lanes, back_to_back)
            self.renamer._compare(expected, dispatched)
        else:
            self.renamer.rename(lanes, back_to_back, observed=dispatched)
        self.groups += 1
        self.renamer.conservation()

    def commit(self, reports):
        self.renamer.commit(reports)

    def credits(self, count):
        self.renamer.return_credits(count)

    def redirect(self, kind, ckpt_idx, log_pos=0):
        self.renamer.redirect(kind, ckpt_idx, log_pos)

    def walk(self):
        self.renamer.finish_walk()
        self.renamer.conservation()
