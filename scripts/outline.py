#!/usr/bin/env python3
"""Die and core for a synthesized netlist: 53% starting utilization, cells and macros over the core.

Both die sides are whole multiples of 2.16 um (eight rows, 45 M4 tracks) and the core sits one such
step inside the die. Of the grids whose utilization lies within the layout check's tolerance and
whose die lies within 1.5% of 2.2:1, the one with the aspect nearest 2.2 is taken, then the one
nearest 53%. With --netlist, each window's channel is scaled from release 1.0's by the window's own
cell area, a cell counting to the unit of the first register that its output reaches."""
import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import enable_groups  # noqa: E402

STEP = 2.16
UTILIZATION = 53.0
TOLERANCE = 0.5
ASPECT = 2.2
ASPECT_SPREAD = 0.015
DIE_AREA_MAX = 56400.0
MACROS = {"fakeram_256x64": 8, "fakeram7_64x256": 5, "fakeregfile_128x64": 4}

# Release 1.0's channels (um) and the mean cell area of the windows that stand in them (um2), from
# its synthesized netlist. The leaf bitmap window stands alone and is left out of the bitmap mean.
CHANNELS_1_0 = {
    "bitmap": (44.0, ["u_bitmap_window_0", "u_bitmap_window_1", "u_bitmap_window_2", "u_bitmap_window_3"], 694.7),
    "offset": (24.0, ["u_offset_window_0", "u_offset_window_1", "u_offset_window_2", "u_offset_window_3"], 679.6),
    "value": (10.0, ["u_value_window"], 567.6),
}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG)")


def cell_areas(lib_dir):
    areas = {}
    for path in Path(lib_dir).glob("asap7sc7p5t_*_SS_*"):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            for match in re.finditer(r"cell \((\w+)\)\s*\{\s*area\s*:\s*([\d.]+)", handle.read()):
                areas[match.group(1)] = float(match.group(2))
    if not areas:
        raise ValueError(f"{lib_dir}: no SS Liberty areas")
    return areas


def unit_areas(netlist, areas):
    """Cell area by unit: registers by name, other cells by the first register their output reaches."""
    cells = enable_groups.read_netlist(netlist)
    driver = {}
    for cell in cells:
        for pin, net in cell[2].items():
            if pin in enable_groups.OUTPUTS:
                driver[net] = cell
    owner = {}
    queue = collections.deque()
    for kind, name, pins in cells:
        if SEQUENTIAL.match(kind):
            unit = enable_groups.unit_of(name)
            owner[name] = unit
            queue.extend((net, unit) for pin, net in pins.items()
                         if pin not in enable_groups.OUTPUTS and pin != "CLK")
    while queue:
        net, unit = queue.popleft()
        cell = driver.get(net)
        if cell is None or cell[1] in owner:
            continue
        owner[cell[1]] = unit
        queue.extend((other, unit) for pin, other in cell[2].items() if pin not in enable_groups.OUTPUTS)
    total = collections.Counter()
    for kind, name, pins in cells:
        if kind in areas:
            total[owner.get(name, "(unowned)")] += areas[kind]
    return total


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
    parser.add_argument("--netlist", help="the synthesized netlist, for the channels")
    parser.add_argument("--lib-dir", help="folder of the cells' Liberty files, for the channels")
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
    if args.netlist:
        try:
            by_unit = unit_areas(args.netlist, cell_areas(args.lib_dir))
        except (OSError, ValueError, enable_groups.InputError) as error:
            print(f"outline: FAIL, {error}")
            return 1
        for kind, (channel, units, reference) in CHANNELS_1_0.items():
            missing = [unit for unit in units if unit not in by_unit]
            if missing:
                print(f"outline: FAIL, no cells of {', '.join(missing)}")
                return 1
            mean = sum(by_unit[unit] for unit in units) / len(units)
            print(f"channel {kind} {channel * mean / reference:.1f} um, window cells {mean:.1f} um2 "
                  f"against {reference:.1f} in 1.0 ({channel:.0f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
