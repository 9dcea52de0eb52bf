"""Generated cases: the batch whose last list starts the second validity word."""
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import levelgen_model as model  # noqa: E402

NULLABLE = model.Schema(1, (True,), True)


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
