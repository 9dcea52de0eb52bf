"""Segment orders, value beat gaps and the last list at bit 256 of the generated cases."""
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import levelgen_model as model  # noqa: E402

NULLABLE = model.Schema(1, (True,), True)


def group(batch, order, copies=12):
    cases = gen_cases.CaseSet("check")
    rng = random.Random(1)
    return [cases.add(batch, order, gen_cases.CHAINED, rng=rng) for _ in range(copies)]


def sixteen_lists():
    return model.Batch(NULLABLE, [list(range(8 * row, 8 * row + 8)) for row in range(16)], name="16x8")


def test_value_first_order():
    kinds = [kind for kind, _, _ in sixteen_lists().beats("value first")]
    assert kinds == [0, 10, 1, 10, 5, 10, 9, 10, 1, 10, 10, 10, 10]


@pytest.mark.parametrize("order", ["value first", "scattered"])
def test_gap_back_to_back(order):
    assert gen_cases.check_value_gap(order, group(sixteen_lists(), order)) == 2


def test_gap_check_refuses_interleaved():
    # Inside a batch the interleaved order keeps value beats two apart, but a header and an offsets beat come
    # between the last value beat of one batch and the first of the next
    entries = group(sixteen_lists(), "interleaved")
    assert model.value_beat_gap(entries[0].beats) == 2
    with pytest.raises(AssertionError, match="value beats 3 apart"):
        gen_cases.check_value_gap("interleaved", entries)


def test_rate_groups_in_new_orders():
    cases = gen_cases.rate_set(random.Random(8))
    groups = {}
    for entry in cases.entries:
        groups.setdefault(entry.group, []).append(entry)
    names = [entries[0].name for entries in groups.values()]
    assert len(names) == len(set(names))
    assert max(len(name) for name in names) <= 32
    for order in ("value first", "scattered"):
        chosen = [entries for entries in groups.values() if entries[0].name.endswith(" " + order)]
        assert len(chosen) == 18
        for entries in chosen:
            assert entries[0].flags & gen_cases.CHAINED == 0
            assert all(entry.flags & gen_cases.CHAINED for entry in entries[1:])
            assert gen_cases.check_value_gap(entries[0].name, entries) <= 2


def test_last_list_at_256():
    rng = random.Random(3)
    rows = [gen_cases.values(rng, 8) for _ in range(31)]
    rows += [model.Null(gen_cases.values(rng, 8)), gen_cases.last_at_256(rng)]
    batch = model.Batch(NULLABLE, rows)
    beats = batch.beats("serial")
    assert [kind for kind, _, _ in beats] == [0, 1, 1, 1, 5, 9] + [10] * 17
    assert model.header_words(beats[0][1])[:4] == [33, 0, 0, 261]
    result = batch.walk()
    last = result.level_bytes[248:]
    assert sum(byte << (8 * index) for index, byte in enumerate(last)) == 0x0000_3121_3121_3000
    assert len(result.values) == 248 + 3
