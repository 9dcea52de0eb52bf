#!/usr/bin/env python3
"""Die and core for a synthesized netlist: 53% starting utilization, cells and macros over the core.

Both die sides are whole multiples of 2.16 um (eight rows, 45 M4 tracks) and the core sits one such
step inside the die. Of the grids whose utilization lies within the layout check's tolerance and
whose die lies within 1.5% of 2.2:1, the one with the aspect nearest 2.2 is taken, then the one
nearest 53%."""
import argparse
import re
import sys
from pathlib import Path

STEP = 2.16
UTILIZATION = 53.0
TOLERANCE = 0.5
ASPECT = 2.2
ASPECT_SPREAD = 0.015
DIE_AREA_MAX = 56400.0
MACROS = {"fakeram_256x64": 8, "fakeram7_64x256": 5, "fakeregfile_128x64": 4}


def macro_area(lef_dir):
    total = 0.0
    rows = []
    for name, count in MACROS.items():
        path = Path(lef_dir) / f"{name}.lef"
        text = path.read_text()
        size = re.search(r"MACRO\s+" + name + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if not size:
            raise ValueError(f"{path}: no SIZE for {name}")
        width, height = float(size.group(1)), float(size.group(2))
        rows.append((name, count, width, height))
        total += count * width * height
    return total, rows


def cell_area(count_file):
    text = Path(count_file).read_text()
    match = re.search(r"\barea ([\d.]+) um2", text)
    if not match:
        raise ValueError(f"{count_file}: no cell area")
    return float(match.group(1))


def choose(cells, macros):
    best = None
    for height_steps in range(40, 120):
        for width_steps in range(int(height_steps * 2.1), int(height_steps * 2.3) + 1):
            die_width = width_steps * STEP
            die_height = height_steps * STEP
            aspect = die_width / die_height
            if abs(aspect / ASPECT - 1) > ASPECT_SPREAD or die_width * die_height > DIE_AREA_MAX:
                continue
            core = (die_width - 2 * STEP) * (die_height - 2 * STEP)
            utilization = 100.0 * (cells + macros) / core
            if abs(utilization - UTILIZATION) > TOLERANCE:
                continue
            key = (round(abs(aspect - ASPECT), 4), abs(utilization - UTILIZATION))
            if best is None or key < best[0]:
                best = (key, width_steps, height_steps, aspect, core, utilization)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("count", help="the synthesis count file (cells ... area A um2 ...)")
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF files")
    args = parser.parse_args()
    try:
        cells = cell_area(args.count)
        macros, rows = macro_area(args.lef_dir)
    except (OSError, ValueError) as error:
        print(f"outline: FAIL, {error}")
        return 1
    best = choose(cells, macros)
    for name, count, width, height in rows:
        print(f"macro {name} {count} x {width:.2f} x {height:.2f} um")
    print(f"macros {macros:.1f} um2, cells {cells:.1f} um2, core at {UTILIZATION:.0f}% "
          f"{(cells + macros) / UTILIZATION * 100:.1f} um2")
    if best is None:
        print("outline: FAIL, no grid meets the utilization and aspect")
        return 1
    _, width_steps, height_steps, aspect, core, utilization = best
    die_width = width_steps * STEP
    die_height = height_steps * STEP
    print(f"die {width_steps} x {height_steps} steps, {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}, "
          f"{die_width * die_height:.1f} um2")
    print(f"core {die_width - 2 * STEP:.2f} x {die_height - 2 * STEP:.2f} um, {core:.1f} um2, "
          f"utilization {utilization:.2f}%")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {STEP:.2f} {STEP:.2f} {die_width - STEP:.2f} {die_height - STEP:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
