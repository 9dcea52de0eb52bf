#!/usr/bin/env python3
"""Verdict of the macro exception check over the reports of flow/macro_exceptions.tcl, one a mode."""

import argparse
import re
import sys
from pathlib import Path


def mode_summary(mode, path):
    """The report's last line when it is the mode's summary, or a FAIL line that says what is wrong."""
    if not path.is_file():
        return f"{mode}: FAIL, no report {path} (the session stopped before writing it)"
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or not re.match(r"SRAM macro pins in the (\w+) mode", lines[0]):
        return f"{mode}: FAIL, {path} is not a macro pin report"
    last = lines[-1]
    match = re.match(r"(\w+): (PASS|FAIL)\b", last)
    if not match:
        return f"{mode}: FAIL, {path} ends without a summary"
    if match.group(1) != mode:
        return f"{mode}: FAIL, {path} is the report of the {match.group(1)} mode"
    return last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=REPORT",
                        help="a mode and its report, in the order to print")
    parser.add_argument("--out", type=Path, help="file for the summary lines and the verdict")
    arguments = parser.parse_args()

    lines = []
    failed = []
    for entry in arguments.mode:
        mode, _, report = entry.partition("=")
        if not mode or not report:
            parser.error(f"--mode {entry}: expected MODE=REPORT")
        line = mode_summary(mode, Path(report))
        lines.append(line)
        if not line.startswith(f"{mode}: PASS"):
            failed.append(mode)
    lines.append("macro exceptions: PASS" if not failed else f"macro exceptions: FAIL in {', '.join(failed)}")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
