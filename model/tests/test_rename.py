"""Rename, move elimination, banks, checkpoints, log and recovery."""

import random

import pytest

from hylia import asm
from hylia.checker import StreamChecker
from hylia.fields import (CLS_INT, CLS_PRED, CLS_VEC, F_MOVE, FetchSlot, func_code, func_family,
                          source_field)
from hylia.freelist import RenameError, reset_tag
from hylia.frontend import compact, instructions, read_groups
from hylia.pipeline import run_stream
from hylia.rename import Renamer

FILLER = asm.str_uimm(1, asm.SP, 0)


def lanes(*words):
    stream = instructions([FetchSlot(w, 1) for w in words])
    groups = read_groups(stream, 8)
    assert len(groups) == 1
    return compact(groups[0])


def elim(uops):
    return [int(func_family(u.func) == F_MOVE) for u in uops]


def commit_all(renamer):
    while renamer.tail < renamer.head:
        renamer.commit(renamer.commit_reports(8))


def state(renamer):
    return (renamer.maps, [sorted(f) for f in renamer.tags.free[CLS_INT]], renamer.tags.count,
            renamer.head, list(renamer.live))


# Reset and dependencies
def test_reset_state():
    renamer = Renamer()
    assert renamer.maps[CLS_INT] == [(a % 8) * 48 + a // 8 for a in range(32)]
    assert renamer.maps[CLS_PRED] == [(a % 4) * 32 + a // 4 for a in range(17)]
    assert renamer.maps[CLS_INT][:3] == [0, 48, 96] and renamer.maps[CLS_PRED][16] == 4
    assert renamer.tags.free_count(CLS_INT) == 352
    assert renamer.tags.free_count(CLS_PRED) == 111
    assert renamer.credits == 64 and renamer.log_free == 512
    assert renamer.tags.pre[CLS_INT][0] == [4] and renamer.tags.pre[CLS_INT][1] == [52]
    assert renamer.tags.pre[CLS_PRED][0] == [5, 6] and renamer.tags.pre[CLS_PRED][3] == [100, 101]


def test_dependency_inside_group():
    renamer = Renamer()
    out = renamer.rename(lanes(asm.add_imm(1, 2, 1), asm.add_reg(3, 1, 1), asm.add_imm(1, 1, 1), asm.add_reg(4, 1, 3)))
    assert out[0].dst_tag == 4 and out[0].old_tag == 48
    assert out[1].src[:2] == [source_field(CLS_INT, 4)] * 2 and out[1].dst_tag == 52
    assert out[2].src[0] == source_field(CLS_INT, 4) and out[2].old_tag == 4 and out[2].dst_tag == 100
    assert out[3].src[:2] == [source_field(CLS_INT, 100), source_field(CLS_INT, 52)]
    assert [u.log_pos for u in out] == [0, 1, 2, 3]
    assert renamer.maps[CLS_INT][1] == 100 and renamer.maps[CLS_INT][3] == 52


def test_zero_register_source_leaves_as_zero():
    out = Renamer().rename(lanes(asm.add_reg(1, 31, 2)))
    assert out[0].src[0] == 0 and out[0].src_reg[0] == 1


def test_cracked_micro_ops_read_sources_before_instruction():
    # S2: ldp x0, x1, [x0] and adcs x0, x0, x1
    renamer = Renamer()
    out = renamer.rename(lanes(asm.ldp(0, 1, 0), asm.adcs(0, 0, 1), asm.add_reg(2, 0, 1)))
    assert out[0].src[0] == out[1].src[0] == source_field(CLS_INT, 0)
    ldp_x0, ldp_x1 = out[0].dst_tag, out[1].dst_tag
    flags, result = out[2], out[3]
    assert flags.src[:3] == result.src[:3] == [source_field(CLS_INT, ldp_x0), source_field(CLS_INT, ldp_x1),
                                                source_field(CLS_PRED, reset_tag(CLS_PRED, 16))]
    assert result.old_tag == ldp_x0
    assert out[4].src[:2] == [source_field(CLS_INT, result.dst_tag), source_field(CLS_INT, ldp_x1)]


def test_old_tag_chain_inside_instruction():
    renamer = Renamer()
    out = renamer.rename(lanes(asm.ldr_post(0, 0, 8)))
    assert out[0].old_tag == 0 and out[1].old_tag == out[0].dst_tag
    assert out[1].src[0] == source_field(CLS_INT, 0)
    commit_all(renamer)
    renamer.conservation()


def test_subs_then_branch_reads_new_flags():
    renamer = Renamer()
    out = renamer.rename(lanes(asm.subs_imm(2, 2, 1), asm.b_cond(1, -4)))
    assert out[2].src[0] == source_field(CLS_PRED, out[0].dst_tag)
    assert renamer.maps[CLS_PRED][16] == out[0].dst_tag


# Move elimination (R2, S3)
def test_three_moves_of_one_register():
    renamer = Renamer()
    out = renamer.rename(lanes(asm.mov_reg(1, 0), asm.mov_reg(2, 0), asm.mov_reg(3, 0)))
    assert elim(out) == [1, 0, 0]
    assert out[0].dst_tag == 0 and out[0].func == func_code(F_MOVE, 0, 0)
    assert renamer.tags.count[CLS_INT][0] == 2


def test_one_tag_through_two_names():
    renamer = Renamer()
    renamer.rename(lanes(asm.mov_reg(19, 0)))
    renamer.rename(lanes(FILLER), back_to_back=False)
    out = renamer.rename(lanes(asm.mov_reg(1, 0), asm.mov_reg(2, 19)), back_to_back=False)
    assert elim(out) == [0, 0]
    renamer = Renamer()
    out = renamer.rename(lanes(asm.mov_reg(1, 0), asm.mov_reg(2, 0), asm.mov_reg(3, 19)))
    assert elim(out) == [1, 0, 1]


def test_moves_in_consecutive_groups_keep_two_bits():
    renamer = Renamer()
    results = []
    for destination in range(1, 8):
        results += elim(renamer.rename(lanes(asm.mov_reg(destination, 0))))
        assert renamer.tags.count[CLS_INT][0] <= 3
    assert results[:3] == [1, 1, 0]
    assert renamer.max_count == 3


def test_stale_count_of_group_in_rename():
    renamer = Renamer()
    renamer.rename(lanes(asm.mov_reg(1, 0)))
    assert renamer.registered_count(CLS_INT, 0, True) == 1
    assert renamer.registered_count(CLS_INT, 0, False) == 2


def test_source_written_by_older_lane_or_group_in_rename():
    renamer = Renamer()
    assert elim(renamer.rename(lanes(asm.add_imm(0, 1, 1), asm.mov_reg(4, 0)))) == [0, 0]
    assert elim(renamer.rename(lanes(asm.mov_reg(5, 0)))) == [0]
    renamer.rename(lanes(asm.add_imm(0, 1, 1)))
    assert elim(renamer.rename(lanes(asm.mov_reg(6, 0)), back_to_back=False)) == [1]


def test_moves_that_are_never_eliminated():
    words = [asm.mov_reg(1, 0, sf=0), asm.orr_reg(3, 31, 0, imm6=1), asm.orr_reg(4, 5, 0),
             asm.simd_three_same(1, 0, 0, opcode=0b00011), asm.sve_logical(3, 4, 5)]
    out = Renamer().rename(lanes(*words))
    assert not any(u.move for u in lanes(*words))
    assert elim(out) == [0] * len(words)


def test_vector_move():
    out = Renamer().rename(lanes(asm.sve_mov(1, 0)))
    assert out[0].func == func_code(F_MOVE, 0, 1) and out[0].dst_tag == 0 and out[0].dst_cls == CLS_VEC


def test_move_elimination_disabled():
    out = Renamer(move_elim_en=False).rename(lanes(asm.mov_reg(1, 0)))
    assert elim(out) == [0] and out[0].dst_tag == 4


def test_eliminated_move_counts_for_rank():
    renamer = Renamer()
    out = renamer.rename(lanes(asm.mov_reg(1, 0), asm.add_imm(2, 3, 1)))
    assert out[1].dst_tag == 52
    assert renamer.rank[CLS_INT] == 2
    assert renamer.tags.pre[CLS_INT][0] == [4]


@pytest.mark.parametrize("seed", range(4))
def test_counts_never_wrap_in_move_storms(seed):
    rng = random.Random(seed)
    words = []
    for _ in range(3000):
        roll = rng.random()
        if roll < 0.7:
            words.append(asm.mov_reg(rng.randrange(6), rng.randrange(6)))
        elif roll < 0.8:
            words.append(asm.sve_mov(rng.randrange(4), rng.randrange(4)))
        else:
            words.append(asm.add_imm(rng.randrange(6), rng.randrange(6), 1))
    slots = [FetchSlot(w, 1) for w in words]
    result = run_stream(slots, 8, commit_latency=rng.randrange(1, 30), check=lambda r: r.conservation())
    assert result.max_count <= 3


# Banks and rank (R7, S1)
def test_rank_rotates_banks():
    renamer = Renamer()
    first = renamer.rename(lanes(asm.cmp_imm(1, 1), asm.add_imm(2, 3, 1), asm.add_imm(4, 5, 1)))
    second = renamer.rename(lanes(asm.cmp_imm(1, 1), asm.add_imm(2, 3, 1)))
    assert [renamer.tags.bank_of(CLS_PRED, u.dst_tag) for u in (first[0], second[0])] == [0, 1]
    assert [renamer.tags.bank_of(CLS_INT, u.dst_tag) for u in first[1:] + second[1:]] == [0, 1, 2]


def test_predicate_rank_rotates_after_reset():
    # Reset leaves 25, 26, 26, 26 free tags outside the pre-selected ones, which is short of no bank
    renamer = Renamer()
    assert [len(vector) for vector in renamer.tags.free[CLS_PRED]] == [25, 26, 26, 26]
    banks = []
    for _ in range(6):
        out = renamer.rename(lanes(asm.cmp_imm(1, 1)))
        banks.append(renamer.tags.bank_of(CLS_PRED, out[0].dst_tag))
    assert banks == [0, 1, 2, 3, 0, 1]
    assert renamer.rank[CLS_PRED] == 2


def trim_pred_banks(renamer, sizes):
    for bank, size in enumerate(sizes):
        vector = renamer.tags.free[CLS_PRED][bank]
        while len(vector) > size:
            vector.discard(max(vector))


@pytest.mark.parametrize("sizes, rank", [
    ((23, 26, 26, 26), 0),
    ((22, 26, 26, 26), 1),
    ((22, 25, 26, 26), 2),
    ((26, 26, 26, 22), 0),
])
def test_predicate_rank_leaves_short_bank(sizes, rank):
    # Only a rotated bank more than 3 tags behind another is left, for the most free bank
    renamer = Renamer()
    trim_pred_banks(renamer, sizes)
    renamer.rename(lanes(asm.add_imm(1, 2, 1)))
    assert renamer.rank[CLS_PRED] == rank


def test_predicate_rank_ignores_preselected_and_ties_to_lowest():
    renamer = Renamer()
    trim_pred_banks(renamer, (20, 24, 24, 23))
    renamer.tags.pre[CLS_PRED][1] = []
    renamer.rename(lanes(asm.add_imm(1, 2, 1)))
    assert renamer.rank[CLS_PRED] == 1
    out = renamer.rename(lanes(*[asm.cmp_imm(1, n) for n in range(2)], asm.add_imm(1, 2, 1)))
    assert [renamer.tags.bank_of(CLS_PRED, u.dst_tag) for u in out[:2]] == [1, 2]
    assert renamer.rank[CLS_INT] == 2


def test_predicate_bank_gives_second_tag():
    renamer = Renamer()
    out = renamer.rename(lanes(*[asm.cmp_imm(1, n) for n in range(6)]))
    tags = [u.dst_tag for u in out]
    assert tags == [5, 36, 68, 100, 6, 37]


@pytest.mark.parametrize("width", [5, 6, 7, 8])
def test_one_flag_writer_loop_runs_at_full_width(width):
    loop = [asm.cmp_imm(1, 1)] + [asm.add_imm(n, n + 1, 1) for n in range(2, 9)]
    slots = [FetchSlot(w, 1) for _ in range(200) for w in loop]
    result = run_stream(slots, width, commit_latency=20)
    assert result.stalls["tags"] <= 4
    assert result.uops_per_cycle > width * 0.98


def test_bank_stress_loop_never_deadlocks():
    # S1: PTRUE p0 and seven compares, then p1, and so on to p15
    words = []
    for _ in range(4):
        for predicate in range(16):
            words.append(asm.ptrue(predicate))
            words += [asm.cmp_imm(n, n) for n in range(7)]
    slots = [FetchSlot(w, 1) for w in words]
    for latency in (1, 8, 40):
        renamer = Renamer()
        run_stream(slots, 8, commit_latency=latency, renamer=renamer, check=lambda r: r.conservation())
        for bank in range(4):
            held = sum(1 for tag in renamer.maps[CLS_PRED] if renamer.tags.bank_of(CLS_PRED, tag) == bank)
            assert held <= 17
    assert run_stream(slots, 8, commit_latency=4).uops_per_cycle > 7.9


def test_bank_stress_loop_rate_at_width_five():
    words = []
    for _ in range(8):
        for predicate in range(16):
            words.append(asm.ptrue(predicate))
            words += [asm.cmp_imm((predicate + n) % 29, n) for n in range(7)]
    slots = [FetchSlot(w, 1) for w in words]
    assert run_stream(slots, 5, commit_latency=24).uops_per_cycle >= 3.2


# Credits and log
def test_credits_stall():
    renamer = Renamer()
    for _ in range(8):
        renamer.rename(lanes(*[FILLER] * 8))
    assert renamer.credits == 0
    assert renamer.stall_reason(lanes(FILLER)) == "credits"
    renamer.return_credits(1)
    assert renamer.stall_reason(lanes(FILLER)) is None
    with pytest.raises(RenameError):
        Renamer().return_credits(1)


@pytest.mark.parametrize("width", [5, 8])
def test_log_full_stall(width):
    renamer = Renamer(width)
    group = lanes(*[FILLER] * width)
    while renamer.log_free >= width:
        renamer.rename(group)
        renamer.return_credits(width)
    assert renamer.head == 64 * width
    assert renamer.stall_reason(group) == "log"
    renamer.commit(renamer.commit_reports(width))
    assert renamer.stall_reason(group) is None


# Checkpoints
def test_checkpoint_per_group_at_first_branch():
    renamer = Renamer()
    out = renamer.rename(lanes(asm.add_imm(1, 1, 1), asm.cb(1, 4), asm.add_imm(1, 1, 1), asm.b_cond(0, 4)))
    assert [u.ckpt_valid for u in out] == [0, 1, 0, 0]
    checkpoint = renamer.checkpoints[0]
    assert checkpoint.pointer == 2
    assert checkpoint.maps[CLS_INT][1] == out[0].dst_tag
    assert renamer.maps[CLS_INT][1] == out[2].dst_tag
    row = renamer.checkpoint_row(0)
    assert (row >> 9) & 0x1FF == out[0].dst_tag and row >> 695 == 2


def test_checkpoints_run_out_and_return():
    renamer = Renamer()
    for index in range(64):
        out = renamer.rename(lanes(asm.cb(1, 4)))
        assert out[0].ckpt_idx == index and out[0].ckpt_valid
        renamer.return_credits(1)
    assert renamer.rename(lanes(asm.cb(1, 4)))[0].ckpt_valid == 0
    renamer.return_credits(1)
    renamer.commit(renamer.commit_reports(1))
    out = renamer.rename(lanes(asm.cb(1, 4)))
    assert out[0].ckpt_valid and out[0].ckpt_idx == 0


# Redirects (R4, R5, S4)
def prepared(seed=1, groups=14):
    rng = random.Random(seed)
    renamer = Renamer()
    words = [asm.add_imm(1, 2, 1), asm.cb(3, 4), asm.mov_reg(4, 1), asm.subs_imm(2, 2, 1),
             asm.sve_mov(1, 2), asm.ldr_post(5, 6, 8), asm.add_reg(6, 5, 4)]
    slots = [FetchSlot(rng.choice(words), 1) for _ in range(8 * groups)]
    for group in read_groups(instructions(slots), 8):
        renamer.rename(compact(group))
        renamer.return_credits(len(compact(group)))
    return renamer


def test_checkpoint_redirect_undoes_younger():
    renamer = prepared()
    index = renamer.live[3]
    expected = renamer.checkpoints[index].maps
    renamer.redirect(0, index)
    assert renamer.maps == expected
    assert renamer.head == renamer.checkpoints[index].pointer
    assert list(renamer.live)[-1] == index
    renamer.finish_walk()
    renamer.conservation()
    commit_all(renamer)
    renamer.conservation()


def test_squashed_group_log_is_walked():
    # R4: the group renamed just before the redirect gives its tags back
    renamer = prepared(groups=2)
    before = renamer.tags.free_count(CLS_INT)
    out = renamer.rename(lanes(*[asm.add_imm(n, n, 1) for n in range(1, 9)]))
    renamer.redirect(1, 0, out[0].log_pos)
    renamer.finish_walk()
    assert renamer.tags.free_count(CLS_INT) == before
    renamer.conservation()


def test_repeated_redirects_leak_nothing():
    rng = random.Random(9)
    renamer = prepared(seed=2, groups=10)
    for _ in range(300):
        group = lanes(*[rng.choice([asm.add_imm(1, 2, 1), asm.cb(1, 3), asm.mov_reg(3, 1), asm.sve_mov(2, 3)])
                        for _ in range(8)])
        if renamer.stall_reason(group) is None:
            renamer.rename(group)
            renamer.return_credits(len(group))
        live = renamer.head - renamer.tail
        if live and rng.random() < 0.4:
            if renamer.live and rng.random() < 0.5:
                renamer.redirect(0, rng.choice(list(renamer.live)))
            else:
                renamer.redirect(1, rng.randrange(2), (renamer.tail + rng.randrange(live)) % 512)
            renamer.finish_walk()
        if rng.random() < 0.3:
            renamer.commit(renamer.commit_reports(rng.randrange(9)))
        renamer.conservation()
    commit_all(renamer)
    renamer.conservation()
    assert renamer.tags.free_count(CLS_INT) == 352


def equal_after_single(first, second):
    """A second, older redirect during the walk ends as if only it had come."""
    one = prepared(seed=4)
    two = prepared(seed=4)
    for renamer in (one, two):
        renamer.redirect(*first(renamer))
        renamer.walk_step()
    older = second(one)
    one.redirect(*older)
    one.finish_walk()
    two.redirect(*older)
    two.finish_walk()
    assert state(one) == state(two)
    one.conservation()


def test_second_redirect_checkpoint_then_checkpoint():
    equal_after_single(lambda r: (0, r.live[-2]), lambda r: (0, r.live[1]))


def test_second_redirect_checkpoint_then_log():
    equal_after_single(lambda r: (0, r.live[-2]), lambda r: (1, 0, (r.tail + 37) % 512))


def test_second_redirect_log_then_log():
    equal_after_single(lambda r: (1, 1, (r.head - 20) % 512), lambda r: (1, 0, (r.tail + 11) % 512))


def test_second_redirect_log_then_checkpoint():
    equal_after_single(lambda r: (1, 1, (r.head - 3) % 512), lambda r: (0, r.live[2]))


def test_second_redirect_must_be_older():
    renamer = prepared()
    renamer.redirect(0, renamer.live[2])
    with pytest.raises(RenameError):
        renamer.redirect(1, 1, (renamer.head - 1 + 5) % 512)


def test_walk_decrements_eliminated_moves():
    renamer = Renamer()
    renamer.rename(lanes(asm.cb(1, 4), asm.mov_reg(2, 0), asm.sve_mov(3, 0)))
    assert renamer.tags.count[CLS_INT][0] == 2 and renamer.tags.count[CLS_VEC][0] == 2
    renamer.redirect(0, 0)
    renamer.finish_walk()
    assert renamer.tags.count[CLS_INT][0] == 1 and renamer.tags.count[CLS_VEC][0] == 1
    assert renamer.maps[CLS_INT][2] == reset_tag(CLS_INT, 2)


def test_log_redirect_with_full_log():
    # S4: with all 512 entries live, both ends of the log can be named
    for survives, remaining in ((0, 0), (1, 1)):
        renamer = Renamer()
        group = lanes(*[FILLER] * 8)
        while renamer.log_free:
            renamer.rename(group)
            renamer.return_credits(8)
        renamer.redirect(1, survives, renamer.tail % 512)
        assert renamer.head - renamer.tail == remaining
        renamer.finish_walk()
        renamer.conservation()
    renamer = Renamer()
    renamer.rename(lanes(asm.cb(1, 1), FILLER))
    renamer.redirect(1, 1, 1)
    assert list(renamer.live) == [0]
    renamer.redirect(1, 0, 1)
    assert list(renamer.live) == [0]
    renamer.redirect(1, 0, 0)
    assert list(renamer.live) == []


def test_redirect_to_squashed_point_is_refused():
    renamer = prepared()
    with pytest.raises(RenameError):
        renamer.redirect(1, 0, renamer.head % 512)


# Commit
def test_commit_frees_old_tags_and_releases_checkpoints():
    renamer = Renamer()
    out = renamer.rename(lanes(asm.add_imm(1, 1, 1), asm.cb(1, 4), asm.add_imm(1, 1, 1)))
    assert renamer.commit_reports(3) == [(CLS_INT, 48), (0, 0), (CLS_INT, out[0].dst_tag)]
    renamer.commit(renamer.commit_reports(1))
    assert renamer.tags.is_free(CLS_INT, 48)
    assert list(renamer.live) == [0]
    renamer.commit(renamer.commit_reports(1))
    assert list(renamer.live) == []
    with pytest.raises(RenameError):
        renamer.commit([(CLS_INT, 5)])


# Stream checker
def checked_run(mutate=None):
    rng = random.Random(12)
    words = [asm.add_imm(1, 2, 1), asm.cb(3, 4), asm.mov_reg(4, 1), asm.subs_imm(2, 2, 1), asm.sve_mov(1, 2),
             asm.ldr_post(5, 6, 8), asm.add_reg(6, 5, 4), asm.cmp_imm(7, 1), asm.ptrue(3)]
    slots = [FetchSlot(rng.choice(words), 1) for _ in range(8 * 60)]
    groups = [compact(g) for g in read_groups(instructions(slots), 8)]
    model = Renamer()
    checker = StreamChecker()
    for number, group in enumerate(groups):
        out = model.rename(group)
        if mutate and number == 40:
            mutate(out)
        checker.group(group, out)
        for side in (model, checker.renamer):
            side.return_credits(len(group))
            side.commit(side.commit_reports(len(group)))


def test_checker_accepts_model_stream():
    checked_run()


@pytest.mark.parametrize("name, mutate", [
    ("source", lambda out: out[0].src.__setitem__(0, out[0].src[0] ^ 1) if out[0].src_reg[0] else None),
    ("old tag", lambda out: [setattr(u, "old_tag", u.old_tag ^ 2) for u in out if u.dst_cls][:1]),
    ("busy tag", lambda out: [setattr(u, "dst_tag", 0) for u in out if u.dst_cls == CLS_INT and u.func >> 6 != F_MOVE][:1]),
    ("log position", lambda out: setattr(out[-1], "log_pos", out[-1].log_pos + 1)),
    ("checkpoint", lambda out: [setattr(u, "ckpt_valid", 1) for u in out if not u.cond_branch][:1]),
])
def test_checker_catches(name, mutate):
    with pytest.raises(RenameError):
        checked_run(mutate)


def test_checker_catches_illegal_elimination():
    checker = StreamChecker()
    group = lanes(asm.mov_reg(1, 0), asm.mov_reg(2, 0))
    out = Renamer().rename(group)
    out[1].func = func_code(F_MOVE, 0, 0)
    out[1].dst_tag = 0
    with pytest.raises(RenameError):
        checker.group(group, out)


def test_checker_takes_checkpoint_choice_from_stream():
    checker = StreamChecker()
    first = lanes(asm.cb(1, 4))
    out = Renamer().rename(first)
    checker.group(first, out)
    second = lanes(asm.cb(2, 4))
    reused = [u.copy() for u in Renamer().rename(second)]
    reused[0].log_pos = 1
    with pytest.raises(RenameError, match="live"):
        checker.group(second, reused)
    skipped = [u.copy() for u in reused]
    skipped[0].ckpt_valid = 0
    with pytest.raises(RenameError, match="free"):
        StreamChecker().group(second, skipped)
    other = [u.copy() for u in reused]
    other[0].ckpt_idx = 7
    checker.group(second, other)
