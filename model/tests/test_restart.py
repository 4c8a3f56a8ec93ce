"""Restart of rename after a redirect."""

import pytest

from hylia.restart import FRONT_END_CYCLES, RDR_CHECKPOINT, RDR_LOG, Redirect, recover

W = 5


def every(position):
    return True


def never(cycle):
    return False


def timeline(kind, squashed, head=0, trimmed=0, has_destination=every, refused=never, width=W):
    return recover(width, head, [Redirect(0, kind, squashed, trimmed)], has_destination, refused)


# Recoveries without a walk
def test_checkpoint_without_walk():
    t = timeline(RDR_CHECKPOINT, 0)
    assert t.hold_low == 5
    assert t.rename_cycle() == 6
    assert t.captures == []


def test_log_without_walk_waits_for_the_trim():
    t = timeline(RDR_LOG, 0)
    assert t.hold_low == 7
    assert t.rename_cycle() == 8


def test_trim_releases_one_checkpoint_per_cycle():
    t = timeline(RDR_LOG, 0, trimmed=3)
    assert t.releases == [5, 6, 7]
    assert t.hold_low == 10


def test_front_end_bounds_a_short_recovery():
    # The first group that survives is taken at the edge that ends cycle 2 at the earliest
    t = timeline(RDR_CHECKPOINT, 0)
    assert t.rename_cycle(taken=2) == 2 + FRONT_END_CYCLES == 9
    assert t.dispatch_cycle(taken=2) == 11


# The walk
@pytest.mark.parametrize("rows", [1, 2, 3, 10])
def test_walk_reads_one_row_per_cycle(rows):
    t = timeline(RDR_CHECKPOINT, rows * W, head=0)
    assert [c for c, _, _, _ in t.captures] == list(range(4, 4 + rows))
    assert t.hold_low == 6 + rows


def test_walk_counts_the_rows_that_the_entries_touch():
    # Head at lane 2: two entries in the top row, then one in the row below
    t = timeline(RDR_CHECKPOINT, 3, head=12)
    assert [(p, n) for _, p, n, _ in t.captures] == [(10, 2), (9, 1)]
    assert t.hold_low == 8


def test_log_walk_and_trim_end_together():
    assert timeline(RDR_LOG, W, trimmed=0).hold_low == 7
    assert timeline(RDR_LOG, 4 * W, trimmed=0).hold_low == 10
    assert timeline(RDR_LOG, 4 * W, trimmed=6).hold_low == 13


def test_full_log_walks_every_row():
    t = timeline(RDR_LOG, 64 * W, head=17)
    assert sum(n for _, _, n, _ in t.captures) == 64 * W
    assert len(t.captures) == 65
    assert t.hold_low == 6 + 65


# Refusals
def test_refusal_costs_two_cycles():
    t = timeline(RDR_CHECKPOINT, 2 * W, refused=lambda c: c == 5)
    assert [c for c, _, _, _ in t.captures] == [4, 7]
    assert t.accepted == [6, 8]
    assert t.hold_low == 10


def test_refused_rows_are_read_again_every_other_cycle():
    # Refused in cycles 5 to 8: the next row comes back in cycles 7 and 9, and is taken in 9
    t = timeline(RDR_CHECKPOINT, 2 * W, refused=lambda c: 5 <= c <= 8)
    assert [c for c, _, _, _ in t.captures] == [4, 9]
    refused_late = timeline(RDR_CHECKPOINT, 2 * W, refused=lambda c: 5 <= c <= 9)
    assert [c for c, _, _, _ in refused_late.captures] == [4, 11]


def test_rows_without_destination_are_never_refused():
    t = timeline(RDR_CHECKPOINT, 3 * W, has_destination=lambda p: False, refused=lambda c: True)
    assert [c for c, _, _, _ in t.captures] == [4, 5, 6]
    # Nothing is presented, so the hold ends a cycle earlier than after a presented row
    assert t.hold_low == 8


# A second redirect during the walk
def test_second_redirect_restarts_the_table():
    t = recover(W, 0, [Redirect(0, RDR_CHECKPOINT, 0), Redirect(1, RDR_CHECKPOINT, 0)], every, never)
    assert t.hold_low == 1 + 5


def test_second_redirect_adds_to_the_walk():
    first = Redirect(0, RDR_CHECKPOINT, 6 * W)
    second = Redirect(3, RDR_LOG, 2 * W)
    t = recover(W, 0, [first, second], every, never)
    # Rows captured before the second apply stay walked, and its apply cycle captures nothing
    cycles = [c for c, _, _, _ in t.captures]
    assert cycles[:1] == [4]
    assert 5 not in cycles
    assert sum(n for _, _, n, _ in t.captures) == 8 * W
    assert t.hold_low == max(cycles) + 3


def test_second_log_redirect_keeps_the_unreleased_trim():
    first = Redirect(0, RDR_LOG, 0, trimmed=4)
    second = Redirect(6, RDR_LOG, 0, trimmed=1)
    t = recover(W, 0, [first, second], every, never)
    # Releases in cycles 5 and 6, none in the squash and apply cycles, then three from cycle 11
    assert t.releases == [5, 6, 11, 12, 13]
    assert t.hold_low == 16


def test_checkpoint_redirect_ends_the_trim():
    first = Redirect(0, RDR_LOG, 0, trimmed=10)
    second = Redirect(2, RDR_CHECKPOINT, 0)
    t = recover(W, 0, [first, second], every, never)
    assert t.releases == []
    assert t.hold_low == 2 + 5


def test_redirects_need_not_be_sorted():
    first = Redirect(0, RDR_CHECKPOINT, W)
    second = Redirect(2, RDR_CHECKPOINT, W)
    assert recover(W, 0, [second, first], every, never).hold_low == recover(W, 0, [first, second], every,
                                                                             never).hold_low


def test_too_many_entries_squashed():
    with pytest.raises(ValueError):
        recover(W, 0, [Redirect(0, RDR_LOG, 64 * W), Redirect(1, RDR_LOG, 1)], every, never)
