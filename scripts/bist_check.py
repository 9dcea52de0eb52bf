#!/usr/bin/env python3
"""Pass or fail of every macro in the testbench's BIST runs, from its simulation log."""
import argparse
import re
import sys
from pathlib import Path

# BIST map: bit of BIST_PASS and BIST_FAIL for each macro
MACROS = [
    "u_offset_window_0.u_even",
    "u_offset_window_0.u_odd",
    "u_offset_window_1.u_even",
    "u_offset_window_1.u_odd",
    "u_offset_window_2.u_even",
    "u_offset_window_2.u_odd",
    "u_offset_window_3.u_even",
    "u_offset_window_3.u_odd",
    "u_bitmap_window_0.u_sram",
    "u_bitmap_window_1.u_sram",
    "u_bitmap_window_2.u_sram",
    "u_bitmap_window_3.u_sram",
    "u_bitmap_window_4.u_sram",
    "u_value_window.u_lane_0",
    "u_value_window.u_lane_1",
    "u_value_window.u_lane_2",
    "u_value_window.u_lane_3",
]
ALL = (1 << len(MACROS)) - 1
RESULT = re.compile(r"^BIST_PASS ([0-9a-fA-FxXzZ]+) BIST_FAIL ([0-9a-fA-FxXzZ]+)$")
CYCLES = re.compile(r"^FIGURE bist_cycles (\d+)$")


class InputError(Exception):
    pass


def read_runs(lines):
    """BIST_PASS and BIST_FAIL of each run, in order, and the testbench's verdict."""
    runs = []
    verdict = None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdict = verdict if verdict == "BENCH FAIL" else line
            continue
        if not line.startswith("BIST_PASS"):
            continue
        match = RESULT.match(line)
        if not match:
            raise InputError(f"line {number}: unparsed result {line!r}")
        try:
            passed, failed = (int(value, 16) for value in match.groups())
        except ValueError:
            raise InputError(f"line {number}: unknown bits in {line!r}") from None
        if (passed | failed) & ~ALL:
            raise InputError(f"line {number}: bits above {len(MACROS) - 1} in {line!r}")
        runs.append((passed, failed))
    return runs, verdict


def read_cycles(lines):
    """Cycle count of each run, which the testbench prints before its result; None where it is missing."""
    counts = []
    count = None
    for line in lines:
        line = line.strip()
        match = CYCLES.match(line)
        if match:
            count = int(match.group(1))
        elif line.startswith("BIST_PASS"):
            counts.append(count)
            count = None
    return counts


def report(runs):
    """One line for each macro; a macro passes only when every run reports it passed and none failed."""
    failing = 0
    for bit, name in enumerate(MACROS):
        mask = 1 << bit
        bad = [index for index, (passed, failed) in enumerate(runs, 1) if failed & mask or not passed & mask]
        if not bad:
            print(f"{name}: bit {bit}, PASS")
            continue
        failing += 1
        details = []
        for index in bad:
            passed, failed = runs[index - 1]
            state = "failed" if failed & mask and not passed & mask else \
                "both passed and failed" if failed & mask else "not reported"
            details.append(f"run {index} {state}")
        print(f"{name}: bit {bit}, FAIL ({', '.join(details)})")
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulation log of a BIST run")
    parser.add_argument("--status", help="file with the simulator's exit status")
    arguments = parser.parse_args()

    try:
        log = Path(arguments.log)
        if not log.is_file():
            raise InputError(f"{log}: missing")
        status = None
        if arguments.status:
            if not Path(arguments.status).is_file():
                raise InputError(f"{arguments.status}: missing")
            status = Path(arguments.status).read_text().strip()
            if status == "124":
                raise InputError("the simulation timed out")
        lines = log.read_text(errors="replace").splitlines()
        runs, verdict = read_runs(lines)
        cycles = read_cycles(lines)
        if not runs:
            raise InputError(f"no BIST_PASS line in {log}"
                             + (f", the simulator exited with {status}" if status not in (None, "0") else ""))
    except InputError as error:
        print(f"bist check: FAIL, {error}")
        return 1

    failing = report(runs)
    for index, count in enumerate(cycles, 1):
        print(f"run {index}: {count if count is not None else 'no'} BIST cycles")
    problems = []
    missing = [str(index) for index, count in enumerate(cycles, 1) if count is None]
    if missing:
        problems.append(f"no cycle count for run {', '.join(missing)}")
    if failing:
        problems.append(f"{failing} of {len(MACROS)} macros")
    if verdict != "BENCH PASS":
        problems.append(f"the testbench ended with {verdict or 'no verdict'}")
    if status not in (None, "0"):
        problems.append(f"the simulator exited with {status}")
    if problems:
        print(f"bist check: FAIL, {', '.join(problems)}")
        return 1
    print(f"bist check: PASS, {len(MACROS)} macros in {len(runs)} run{'s' if len(runs) > 1 else ''}, "
          f"{' and '.join(str(count) for count in cycles)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
