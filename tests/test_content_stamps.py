"""Stages are judged by their sources' content, so a fresh checkout with a kept build folder redoes nothing."""
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

# Stages made without their tools: the pin order runs for real, the others are touched by make -t
NETLIST = "build/synth/levelgen.v"
EQUIV_SYNTH = "build/equiv_synth/passed"
RESET_CHECK = "build/reset_check/passed"
BENCH = "build/bench/passed"
STAGES = ["flow/levelgen.pins", NETLIST, EQUIV_SYNTH, RESET_CHECK, BENCH]


def sources():
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, text=True, check=True)
    return [name for name in listing.stdout.split("\0") if name and (ROOT / name).is_file()]


def checkout(folder):
    for name in sources():
        copy = folder / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, copy)
        os.utime(copy)


def make(folder, *arguments):
    command = ["make", "--no-print-directory", "-C", str(folder), *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def out_of_date(folder):
    return [stage for stage in STAGES if make(folder, "-q", stage).returncode != 0]


@pytest.fixture
def fresh(tmp_path):
    first = tmp_path / "first"
    checkout(first)
    for stage in STAGES[1:]:
        (first / stage).parent.mkdir(parents=True, exist_ok=True)
    result = make(first, "pins")
    assert result.returncode == 0, result.stderr
    result = make(first, "-t", *STAGES[1:])
    assert result.returncode == 0, result.stderr
    assert out_of_date(first) == []

    # New checkout with the old build folder moved in
    second = tmp_path / "second"
    checkout(second)
    (first / "build").rename(second / "build")
    return second


def test_fresh_checkout_keeps_every_stage(fresh):
    assert out_of_date(fresh) == []
    assert make(fresh, "-q", "synth").returncode == 0


def test_changed_rtl_redoes_its_stages(fresh):
    with open(fresh / "rtl/levelgen.sv", "a") as source:
        source.write("\n")
    assert out_of_date(fresh) == STAGES


def test_changed_bench_redoes_only_the_check(fresh):
    with open(fresh / "tb/reset_check_tb.sv", "a") as source:
        source.write("\n")
    assert out_of_date(fresh) == [RESET_CHECK]


def test_added_and_deleted_cases_redo_the_benches(fresh):
    shutil.copyfile(fresh / "tests/cases/ring_pairs.hex", fresh / "tests/cases/extra_pairs.hex")
    assert out_of_date(fresh) == [BENCH]

    assert make(fresh, "-t", BENCH).returncode == 0
    assert out_of_date(fresh) == []
    (fresh / "tests/cases/extra_pairs.hex").unlink()
    assert out_of_date(fresh) == [BENCH]


def test_deleted_source_is_an_error(fresh):
    (fresh / "tb/reset_check_tb.sv").unlink()
    result = make(fresh, RESET_CHECK)
    assert result.returncode != 0
    assert "tb/reset_check_tb.sv" in result.stdout + result.stderr
