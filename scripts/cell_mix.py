#!/usr/bin/env python3
"""Holds the routed block to the SLVT share and the hold-buffer area."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 32.0
HOLD_LIMIT = 10.0
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Timing repair names the buffers that it inserts for hold as hold1, hold2 and so on.
HOLD_NAME = r"hold\d+"
HOLD_INSERTED = re.compile(r"Inserted (\d+) hold buffers")


class InputError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.open()


# LEF: class and size of every cell and macro

def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    cells[name] = {"class": None, "size": None}
                elif name and words[0] == "END" and words[1:] == [name]:
                    if cells[name]["class"] is None or cells[name]["size"] is None:
                        raise InputError(f"{path}:{number}: {name} has no CLASS or SIZE")
                    name = None
                elif name and words[0] == "CLASS" and cells[name]["class"] is None:
                    cells[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: unparsed SIZE line {line.strip()!r}")
                    cells[name]["size"] = (float(words[1]), float(words[3]))
        if name:
            raise InputError(f"{path}: MACRO {name} has no END")
    if not cells:
        raise InputError("no cells in the LEF files")
    return cells


# DEF: name and master of every component

def read_components(path):
    components = []
    declared = None
    statement = ""
    start = 0
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not words:
                continue
            if not statement:
                if words[0] != "-":
                    raise InputError(f"{path}:{number}: unparsed line in COMPONENTS {line.strip()!r}")
                start = number
            statement += " " + line.strip()
            if statement.endswith(";"):
                parts = statement.split()
                if len(parts) < 4:
                    raise InputError(f"{path}:{start}: unparsed component {statement.strip()!r}")
                components.append((parts[1].replace("\\", ""), parts[2]))
                statement = ""
        else:
            raise InputError(f"{path}: no COMPONENTS section" if declared is None else f"{path}: COMPONENTS has no END")
    if statement:
        raise InputError(f"{path}:{start}: COMPONENTS ends inside a statement")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return components


def inserted_hold_buffers(paths):
    total = 0
    for path in paths:
        with open_text(path) as handle:
            total += sum(int(match.group(1)) for match in HOLD_INSERTED.finditer(handle.read()))
    return total


# Kinds: standard cells are counted, macros and physical-only cells are listed and left out

def kind(cell):
    cell_class = cell["class"].split()
    if cell_class[0] in ("BLOCK", "PAD", "RING", "COVER"):
        return "macro"
    if cell_class[0] == "ENDCAP" or cell_class[1:] in (["WELLTAP"], ["ENDCAP"]):
        return "tap"
    if cell_class[1:] == ["SPACER"]:
        return "spacer"
    if cell_class[1:] == ["ANTENNACELL"]:
        return "antenna"
    if cell_class[0] == "CORE":
        return "standard"
    raise InputError(f"unknown LEF class {cell['class']!r}")


def count(components, cells, hold_name):
    hold = re.compile(hold_name)
    left_out = Counter()
    thresholds = Counter()
    hold_masters = Counter()
    area = 0.0
    hold_area = 0.0
    missing = sorted({master for _, master in components if master not in cells})
    if missing:
        raise InputError(f"cells without a LEF: {', '.join(missing[:5])}")
    for name, master in components:
        cell_kind = kind(cells[master])
        if cell_kind == "spacer":
            cell_kind = "decap" if master.startswith("DECAP") else "filler"
        if cell_kind != "standard":
            left_out[cell_kind] += 1
            continue
        match = THRESHOLD.search(master)
        if not match:
            raise InputError(f"{name}: no threshold in the cell name {master}")
        thresholds[match.group(1)] += 1
        width, height = cells[master]["size"]
        area += width * height
        if hold.fullmatch(name):
            hold_masters[master] += 1
            hold_area += width * height
    if not thresholds:
        raise InputError("no standard cells")
    return left_out, thresholds, area, hold_masters, hold_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with every cell and macro")
    parser.add_argument("--log", action="append", default=[], help="a layout log that reports hold buffers inserted")
    parser.add_argument("--hold-name", default=HOLD_NAME, help=f"instance names of hold buffers (default {HOLD_NAME})")
    arguments = parser.parse_args()

    try:
        cells = read_lef(arguments.lef)
        components = read_components(arguments.def_file)
        left_out, thresholds, area, hold_masters, hold_area = count(components, cells, arguments.hold_name)
        inserted = inserted_hold_buffers(arguments.log)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1

    # Cells counted
    counted = sum(thresholds.values())
    split = ", ".join(f"{THRESHOLD_NAMES[key]} {thresholds[key]}" for key in ("R", "L", "SL"))
    skipped = ", ".join(f"{left_out[key]} {key}{'s' if left_out[key] > 1 else ''}"
                        for key in ("filler", "decap", "tap", "antenna", "macro") if left_out[key])
    print(f"cells: {counted} standard cells counted ({split}), {area:.2f} um2; left out: {skipped or 'none'}")
    held = ", ".join(f"{master} {number}" for master, number in hold_masters.most_common())
    print(f"hold buffers: {sum(hold_masters.values())} instances named {arguments.hold_name} ({held or 'none'}); "
          f"{inserted} inserted by hold repair in the logs given")

    # SLVT share
    failed = 0
    slvt = 100.0 * thresholds["SL"] / counted
    good = slvt <= SLVT_LIMIT
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} SLVT share: {slvt:.1f}% of {counted} standard cells, limit {SLVT_LIMIT:.0f}%")

    # Hold-buffer area; none found where the logs report some means the names have changed
    share = 100.0 * hold_area / area
    good = share < HOLD_LIMIT
    detail = f"{share:.2f}% of the standard-cell area ({hold_area:.2f} of {area:.2f} um2), limit under {HOLD_LIMIT:.0f}%"
    if inserted and not hold_masters:
        good = False
        detail = f"no instance is named {arguments.hold_name}, but the logs report {inserted} hold buffers inserted"
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} hold-buffer area: {detail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
