"""The committed test vectors: deterministic, small and consistent with the model."""

import sys
from pathlib import Path

import pytest

from hylia.decode import slot_uops
from hylia.frontend import compact, fusible_pairs, instructions, read_groups
from hylia.vectors import read_prog, read_uops, write_case

MODEL = Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"
sys.path.insert(0, str(MODEL))
import gen_vectors  # noqa: E402

NAMES = list(gen_vectors.CASES)


@pytest.fixture(scope="module")
def built():
    return {name: gen_vectors.build(name) for name in NAMES}


@pytest.mark.parametrize("name", NAMES)
def test_committed_files_match_generator(name, built, tmp_path):
    write_case(tmp_path, name, built[name])
    for kind in ("prog", "uops", "fused"):
        committed = CASES / f"{name}.{kind}"
        assert committed.exists(), f"{committed} is missing: run model/gen_vectors.py"
        assert committed.read_bytes() == (tmp_path / f"{name}.{kind}").read_bytes(), f"{name}.{kind} is stale"


@pytest.mark.parametrize("name", NAMES)
def test_files_are_small_and_marked(name):
    for kind in ("prog", "uops", "fused"):
        path = CASES / f"{name}.{kind}"
        assert path.stat().st_size < 1 << 20
        first = path.read_text().splitlines()[0]
        assert first.startswith("//") and "gen_vectors.py" in first and "generated" in first


@pytest.mark.parametrize("name", NAMES)
def test_uops_file_follows_prog(name):
    slots = read_prog(CASES / f"{name}.prog")
    assert len(slots) % 8 == 0
    expected = [(line, uop) for line, slot in enumerate(slots) for uop in slot_uops(slot, line)]
    assert read_uops(CASES / f"{name}.uops") == expected
    fused = read_uops(CASES / f"{name}.fused")
    assert [line for line, _ in fused] == [first.line for first, _ in fusible_pairs(instructions(slots))]
    for line, uop in fused:
        assert uop.fused and uop.first and uop.last and uop.valid
        assert uop.fetch_tag == line // 8 and uop.slot == line % 8


def test_workload(built):
    stream = instructions(built["workload"])
    assert len(built["workload"]) >= 2000 * 8
    assert all(slot.valid for slot in built["workload"])
    assert all(len(i.uops) == 1 for i in stream)
    assert not fusible_pairs(stream)
    assert sum(i.uops[0].move for i in stream) > 1000
    assert sum(i.uops[0].cond_branch for i in stream) > 1000


def test_fusion_covers_every_lane_pair(built):
    pairs = fusible_pairs(instructions(built["fusion"]))
    kinds = {}
    for first, uop in pairs:
        kinds.setdefault((uop.func >> 6, uop.func & 1 if uop.func >> 6 == 14 else 0), set()).add(first.line % 8)
    assert len(kinds) == 5
    for lanes in kinds.values():
        assert lanes == set(range(7))


@pytest.mark.parametrize("width", [5, 6, 7, 8])
def test_crack_covers_every_lane(width, built):
    stream = instructions(built["crack"])
    seen = {}
    cut = 0
    for group in read_groups(stream, width):
        lane = 0
        used = 0
        for instruction in group:
            count = len(instruction.uops)
            if count > 1:
                seen.setdefault(instruction.slot.instr, set()).add(lane)
            lane += count
            used += count
        if used < width:
            cut += 1
    for form in gen_vectors.CRACKED.values():
        word = form[0]()[0]
        assert seen[word] >= set(range(width - len(slot_uops_of(word)) + 1))
    assert cut > 20


def slot_uops_of(word):
    from hylia.fields import FetchSlot
    return slot_uops(FetchSlot(word, 1))


@pytest.mark.parametrize("width", [5, 6, 7, 8])
def test_moves_case_has_three_moves_in_one_group(width, built):
    from hylia.fields import CLS_INT
    found = False
    for group in read_groups(instructions(built["moves"]), width):
        sources = [u.src[0] for u in compact(group) if u.move and u.dst_cls == CLS_INT]
        if sources.count((CLS_INT << 9) | 0) >= 3:
            found = True
    assert found


def test_random_holds_every_family_faults_and_holes(built):
    slots = built["random"]
    families = {u.func >> 6 for i in instructions(slots) for u in i.uops}
    assert families >= set(range(31))
    assert any(not s.valid for s in slots)
    assert any(s.valid and s.fault for s in slots)
