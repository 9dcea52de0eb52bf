#!/usr/bin/env python3
"""Slack and port budgets of every mode and corner, from the reports of flow/timing_report.tcl."""
import argparse
import re
import sys
from pathlib import Path

TITLE = re.compile(r"^Timing of the (\w+) mode at the (\w+) corner \((\w+)\)$")
TABLES = ("Summary", "Path groups", "Port budgets")
PATHS = ("Setup paths", "Hold paths", "Port paths")
CORNERS = ("slow", "typical", "fast")


class InputError(Exception):
    pass


def read_report(path):
    """Mode, corner, process and the tables ({title: rows as dictionaries}) of one report."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text(errors="replace").splitlines()
    match = TITLE.match(lines[0]) if lines else None
    if not match:
        raise InputError(f"{path}: not a timing report")
    tables = {}
    title = None
    headings = set()
    for line in lines[1:]:
        heading = next((name for name in PATHS if line.startswith(name)), None)
        if heading:
            headings.add(heading)
            title = None
            continue
        if headings:
            continue
        words = line.split()
        if not words:
            title = None
        elif title is None and line.endswith(" (ps)"):
            title = line[:-len(" (ps)")]
            tables[title] = []
        elif title is not None:
            tables[title].append(words)
    missing = [name for name in TABLES if name not in tables] + [name for name in PATHS if name not in headings]
    if missing:
        raise InputError(f"{path}: no section {', '.join(missing)}")
    rows = {}
    for name in TABLES:
        header, *body = tables[name]
        if not body:
            raise InputError(f"{path}: section {name} is empty")
        if any(len(row) != len(header) for row in body):
            raise InputError(f"{path}: section {name} has a row of the wrong width")
        rows[name] = [dict(zip(header, row)) for row in body]
    return match.group(1), match.group(2), match.group(3), rows


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report of each mode and corner")
    arguments = parser.parse_args()

    reports = {}
    try:
        for path in arguments.reports:
            mode, corner, process, rows = read_report(path)
            if (mode, corner) in reports:
                raise InputError(f"{path}: a second report of {mode} at {corner}")
            for row in rows["Summary"]:
                for key in ("worst_slack", "total_negative", "violating"):
                    number(row[key], f"{path} summary")
            for row in rows["Port budgets"]:
                for key in ("max_delay", "min_delay", "setup_slack", "hold_slack"):
                    number(row[key], f"{path} port budget {row['group']} {row['direction']}")
            reports[mode, corner] = (process, rows)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    modes = list(dict.fromkeys(mode for mode, _ in reports))
    corners = [corner for corner in CORNERS if any(key[1] == corner for key in reports)]
    corners += sorted({corner for _, corner in reports} - set(corners))

    print("Worst slack (ps)")
    print()
    rows = [["mode", "corner", "setup", "setup TNS", "violating", "hold", "hold TNS", "violating"]]
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in reports:
                rows.append([mode, corner] + ["not run"] + ["-"] * 5)
                continue
            process, report = reports[mode, corner]
            checks = {row["check"]: row for row in report["Summary"]}
            cells = []
            for check in ("setup", "hold"):
                row = checks.get(check)
                cells += [row["worst_slack"], row["total_negative"], row["violating"]] if row else ["-"] * 3
            rows.append([mode, f"{corner} ({process})"] + cells)
    print(table(rows))

    for mode in modes:
        print()
        print(f"Port budgets in the {mode} mode (ps), delays as the constraints set them, slack of the worst path")
        print()
        header = ["group", "direction", "clock", "max", "min"]
        header += [f"setup {corner}" for corner in corners] + [f"hold {corner}" for corner in corners]
        rows = [header]
        budgets = {}
        for corner in corners:
            if (mode, corner) not in reports:
                continue
            for row in reports[mode, corner][1]["Port budgets"]:
                budgets.setdefault((row["group"], row["direction"]), {})[corner] = row
        for (group, direction), by_corner in budgets.items():
            first = next(iter(by_corner.values()))
            cells = [group, direction, first["clock"], first["max_delay"], first["min_delay"]]
            cells += [by_corner[corner]["setup_slack"] if corner in by_corner else "-" for corner in corners]
            cells += [by_corner[corner]["hold_slack"] if corner in by_corner else "-" for corner in corners]
            rows.append(cells)
        print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
