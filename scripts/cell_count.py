#!/usr/bin/env python3
"""Cell count, area and threshold mix of a synthesized netlist, from its cell usage report."""
import re
import sys

MACROS = ("fakeram", "fakeregfile")
SLVT_LIMIT = 32.0


def main(path):
    cells = 0
    area = 0.0
    macro_area = 0.0
    macros = 0
    flops = 0
    by_threshold = {"R": 0, "L": 0, "SL": 0}
    rows = 0
    for line in open(path):
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not match:
            continue
        count, cell_area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if name == "cells":
            continue
        rows += 1
        if name.startswith(MACROS):
            macros += count
            macro_area += cell_area
            continue
        threshold = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        if not threshold:
            sys.exit(f"{path}: cell {name} of no known threshold")
        by_threshold[threshold.group(1)] += count
        cells += count
        area += cell_area
        if name.startswith(("DFF", "SDF")):
            flops += count
    if rows == 0:
        sys.exit(f"{path}: no cell rows")
    slvt = 100.0 * by_threshold["SL"] / cells
    print(f"cells {cells} area {area:.1f} um2 flops {flops} macros {macros} macro_area {macro_area:.1f} um2 "
          f"rvt {by_threshold['R']} lvt {by_threshold['L']} slvt {by_threshold['SL']} slvt_pct {slvt:.1f}")
    if slvt > SLVT_LIMIT:
        sys.exit(f"SLVT is {slvt:.1f}% of cells, above {SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main(sys.argv[1])
