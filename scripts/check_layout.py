#!/usr/bin/env python3
"""Holds the placed block and the flow's settings to the floorplan and scan targets.

Checks the fixed outline, the starting utilization, the macro halos, orientations and channels, the pin sides and
order, the scan chains and the routing layers. Any input that is missing or that holds a line
this script does not understand fails the check.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
HALO_UM = 1.5
CHAINS = 16
CHAIN_SPREAD = 0.05
SLVT_LIMIT = 32.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_LAYER = "M5"
# Channel width in um between a macro's pin edge and the next macro, by master, as flow/macros.tcl sets them
CHANNELS = {
    "fakeram7_64x256": (35.3, 36.3),
    "fakeram_256x64": (19.7, 20.7),
    "fakeregfile_128x64": (9.5, 10.5),
}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


class InputError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text()


def unescape(name):
    return name.replace("\\", "")


# Inputs

def read_config(path):
    settings = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*[:+?]?=\s*(.*)$", stripped)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pin_order(path):
    order = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(south|north) (spread|centre|east) (\S+)$", line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
        order.append(match.groups())
    if not order:
        raise InputError(f"{path}: no pins")
    return order


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        name = None
        for line in read(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = (words[0], words[1])
            elif words[:1] == ["SIZE"] and name:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}: unparsed SIZE line {line!r}")
                target = sizes if name[0] == "MACRO" else sites
                target[name[1]] = (float(words[1]), float(words[3]))
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes, sites


def statements(lines, path, section):
    """Statements of a DEF section, each from '-' to ';'."""
    current = []
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if not current and not stripped.startswith("- "):
            raise InputError(f"{path}:{number}: unparsed line in {section}: {line!r}")
        current.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(current)
            current = []
    if current:
        raise InputError(f"{path}: {section} ends inside a statement")


def read_def(path):
    text = read(path)
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wired_layers": set()}
    sections = defaultdict(list)
    section = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            else:
                sections[section].append((number, line))
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
                        "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            section = words[0]
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise InputError(f"{path}:{number}: unparsed DIEAREA {line!r}")
            design["die"] = numbers
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "ROW":
            match = re.match(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line.strip())
            if not match:
                raise InputError(f"{path}:{number}: unparsed ROW {line!r}")
            site, x, y, count, _, step, _ = match.groups()
            design["rows"].append((site, int(x), int(y), int(count), int(step)))
        elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "END"):
            continue
        else:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
    for key in ("die", "dbu"):
        if key not in design:
            raise InputError(f"{path}: no {key.upper()}")
    if not design["rows"]:
        raise InputError(f"{path}: no rows")

    component = re.compile(r"^- (\S+) (\S+)(.*);$")
    for number, statement in statements(sections["COMPONENTS"], path, "COMPONENTS"):
        match = component.match(statement)
        if not match:
            raise InputError(f"{path}:{number}: unparsed component {statement!r}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    for number, statement in statements(sections["PINS"], path, "PINS"):
        match = re.match(r"^- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise InputError(f"{path}:{number}: unparsed pin {statement!r}")
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][unescape(match.group(1))] = {
            "layers": layers,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "special": "+ SPECIAL" in statement,
        }

    for number, statement in statements(sections["NETS"], path, "NETS"):
        match = re.match(r"^- (\S+)((?: \( [^)]* \))*)(.*);$", statement)
        if not match:
            raise InputError(f"{path}:{number}: unparsed net {statement!r}")
        connections = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            connections.append((unescape(inst), unescape(pin)))
        design["nets"][unescape(match.group(1))] = connections
        design["wired_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(3)))

    for number, statement in statements(sections["SPECIALNETS"], path, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return design


# Checks

class Report:
    """Counts the items. An item that a pending row names is still checked: it prints OPEN while it fails and
    does not fail the check, and its row must go once it passes."""

    def __init__(self, pending=None):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending or {}
        self.seen = set()

    def check(self, name, good, detail):
        key = "layout-" + name.replace(" ", "-")
        self.seen.add(key)
        if key in self.pending and not good:
            print(f"OPEN {name}: {detail} (signoff/pending: {self.pending[key]})")
            self.open += 1
        elif key in self.pending:
            print(f"FAIL {name}: {detail}, and the pending row {key} must go, since the item passes")
            self.failed += 1
        else:
            print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
            if good:
                self.passed += 1
            else:
                self.failed += 1


def read_pending(path):
    """Rows of the pending list whose key names an item of this check (layout-ITEM), with their reasons."""
    rows = {}
    if path is None:
        return rows
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("layout-"):
            if len(words) < 2:
                raise InputError(f"{path}: the row {words[0]} gives no figure or reason")
            rows[words[0]] = words[1].strip()
    return rows


def core_box(design, sites):
    boxes = []
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            raise InputError(f"site {site} is in no LEF file")
        height = round(sites[site][1] * design["dbu"])
        boxes.append((x, y, x + count * step, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def setting_box(settings, key, dbu):
    words = settings.get(key, "").split()
    if len(words) != 4:
        raise InputError(f"the flow's settings give no {key} of four numbers")
    try:
        return tuple(round(float(word) * dbu) for word in words)
    except ValueError:
        raise InputError(f"unparsed {key} {settings[key]!r}") from None


def check_outline(report, design, settings, sites):
    dbu = design["dbu"]
    die = tuple(design["die"])
    core = core_box(design, sites)
    want_die = setting_box(settings, "DIE_AREA", dbu)
    want_core = setting_box(settings, "CORE_AREA", dbu)
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    report.check("outline", die == want_die and core == want_core and width > height,
                 f"die {width:.2f} x {height:.2f} um, core {(core[2] - core[0]) / dbu:.2f} x "
                 f"{(core[3] - core[1]) / dbu:.2f} um, the flow fixes die {settings['DIE_AREA']} and core "
                 f"{settings['CORE_AREA']}, long edge south")


def check_utilization(report, design, floorplan, sizes, sites):
    """Utilization at the start of placement: every instance of the floorplan's database (cells after the scan
    swap, tap cells and macros) over the core."""
    masters = [component["master"] for component in floorplan["components"].values()]
    if not masters:
        raise InputError("the floorplan DEF has no components")
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        raise InputError(f"floorplan cells without a LEF size: {missing[:5]}")
    area = defaultdict(float)
    for master in masters:
        kind = "macros" if not master.endswith(("_R", "_L", "_SL")) else "taps" if master.startswith("TAPCELL") \
            else "scan flops" if master.startswith("SDF") else "cells"
        area[kind] += sizes[master][0] * sizes[master][1]
    x0, y0, x1, y1 = core_box(design, sites)
    core = (x1 - x0) * (y1 - y0) / design["dbu"] ** 2
    if core_box(floorplan, sites) != (x0, y0, x1, y1):
        raise InputError("the floorplan DEF and the placed DEF have different cores")
    utilization = 100.0 * sum(area.values()) / core
    parts = ", ".join(f"{kind} {area[kind]:,.1f}" for kind in ("cells", "scan flops", "taps", "macros"))
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of the core at the start of placement ({parts} um2 over {core:,.0f} um2), "
                 f"target {UTILIZATION:.0f}%")
    return x0, y0, x1, y1


def macro_boxes(design, sizes):
    boxes = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in CHANNELS:
            continue
        if component["place"] is None:
            raise InputError(f"macro {name} is not placed")
        x, y, orientation = component["place"]
        width, height = (round(value * design["dbu"]) for value in sizes[master])
        boxes.append({"name": name, "master": master, "orientation": orientation, "halo": component["halo"],
                      "box": (x, y, x + width, y + height)})
    return boxes


def check_macros(report, design, sizes, settings, core):
    macros = macro_boxes(design, sizes)
    report.check("macro count", len(macros) == 17, f"{len(macros)} macros, the plan has 17")

    halo = round(HALO_UM * design["dbu"])
    wrong = [macro["name"] for macro in macros if macro["halo"] != (halo,) * 4]
    setting = settings.get("MACRO_HALO")
    report.check("halos", not wrong and setting == str(HALO_UM),
                 f"MACRO_HALO {setting}, {len(wrong)} macros without a {HALO_UM} um halo {wrong[:3]}")

    turned = [f"{macro['name']} {macro['orientation']}" for macro in macros if macro["orientation"] not in ("N", "FN")]
    report.check("macro orientation", not turned, f"R0 or MY only; others: {turned[:3]}")

    # Each macro's pin edge faces a channel of its kind, and a macro across that channel faces back.
    problems = []
    widths = defaultdict(list)
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        west = macro["orientation"] == "N"
        nearest = None
        for other in macros:
            if other is macro:
                continue
            ox0, oy0, ox1, oy1 = other["box"]
            if oy1 <= y0 or oy0 >= y1:
                continue
            gap = x0 - ox1 if west else ox0 - x1
            if gap >= 0 and (nearest is None or gap < nearest[0]):
                nearest = (gap, other)
        low, high = CHANNELS[macro["master"]]
        if nearest is None:
            edge_gap = (x0 - core[0]) if west else (core[2] - x1)
            if edge_gap < low * design["dbu"]:
                problems.append(f"{macro['name']} faces the core edge {edge_gap / design['dbu']:.1f} um away")
            continue
        gap, other = nearest
        width = gap / design["dbu"]
        widths[macro["master"]].append(width)
        if not low <= width <= high:
            problems.append(f"{macro['name']} faces a {width:.1f} um channel")
        if other["orientation"] == macro["orientation"]:
            problems.append(f"{macro['name']} faces the back of {other['name']}")
    summary = ", ".join(f"{master} {min(values):.1f}-{max(values):.1f} um" for master, values in sorted(widths.items()))
    report.check("macro channels", not problems, f"{summary}; {problems[:3]}")


def check_pins(report, design, order):
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    listed = [row[2] for row in order]
    report.check("pin list", sorted(listed) == sorted(pins),
                 f"{len(listed)} in the order file, {len(pins)} signal pins in the layout; "
                 f"unlisted {sorted(set(pins) - set(listed))[:3]}, absent {sorted(set(listed) - set(pins))[:3]}")

    wrong_layer = [name for name in listed if name in pins and pins[name]["layers"] != [PIN_LAYER]]
    report.check("pin layer", not wrong_layer, f"every signal pin on {PIN_LAYER}; others {wrong_layer[:3]}")

    wrong_side = []
    for edge, _, name in order:
        if name not in pins or pins[name]["place"] is None:
            wrong_side.append(name)
            continue
        y = pins[name]["place"][1]
        distance = (y - die_y0) if edge == "south" else (die_y1 - y)
        if distance > dbu:
            wrong_side.append(name)
    report.check("pin sides", not wrong_side, f"south and north as the order file says; off {wrong_side[:3]}")

    for edge in ("south", "north"):
        names = [name for side, _, name in order if side == edge and name in pins and pins[name]["place"]]
        xs = [pins[name]["place"][0] for name in names]
        rising = all(later > earlier for earlier, later in zip(xs, xs[1:]))
        first_wrong = next((names[index + 1] for index in range(len(xs) - 1) if xs[index + 1] <= xs[index]), None)
        report.check(f"{edge} pin order", rising, f"{len(names)} pins west to east; first out of order {first_wrong}")

    south = [pins[name]["place"][0] for side, _, name in order if side == "south" and name in pins and pins[name]["place"]]
    steps = {later - earlier for earlier, later in zip(south, south[1:])}
    report.check("south pin pitch", len(steps) == 1,
                 f"pitch {sorted(step / dbu for step in steps)[:3]} um")

    clock = pins.get("clk", {}).get("place")
    pitch = min(abs(step) for step in steps) if steps else 0
    middle = (die_x0 + die_x1) / 2
    report.check("clock pin", clock is not None and abs(clock[0] - middle) <= pitch,
                 f"clk at {clock[0] / dbu if clock else None} um, middle {middle / dbu:.2f} um")


def check_chains(report, design, settings):
    components = design["components"]
    loads = defaultdict(list)
    driven = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            driven[(inst, pin)] = net

    def outputs(inst):
        master = components[inst]["master"]
        pin = "QN" if master.startswith("SDF") else "Y"
        return driven.get((inst, pin))

    def next_stage(net):
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                master = components[inst]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst))
                elif PASS_THROUGH.match(master) and pin == "A":
                    pending.append(outputs(inst))
        return found

    count = int(settings.get("SCAN_CHAINS", "0"))
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    visited = set()
    lengths = []
    problems = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = driven.get(("PIN", port))
        length = 0
        stage = next_stage(net)
        while True:
            if len(stage) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops ({stage[:2]})")
                break
            kind, name = stage[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                break
            if name in visited:
                problems.append(f"chain {chain} runs into {name} again")
                break
            visited.add(name)
            length += 1
            stage = next_stage(outputs(name))
        lengths.append(length)
    unchained = len(flops - visited)
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.check("scan chains", count == CHAINS and not problems and unchained == 0,
                 f"SCAN_CHAINS {count}, {len(lengths)} chains traced, {unchained} flops outside them; {problems[:2]}")
    report.check("chain lengths", spread <= CHAIN_SPREAD,
                 f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%")


def check_layers(report, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", top == SIGNAL_LAYERS[-1] and settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                 f"signals {settings.get('MIN_ROUTING_LAYER')} to {top}")
    high = sorted(design["wired_layers"] - set(SIGNAL_LAYERS))
    report.check("signal wiring", not high, f"no signal wire above {SIGNAL_LAYERS[-1]}; found {high}")
    supply_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    missing = sorted(set(SUPPLY_LAYERS) - design["special_layers"])
    report.check("supply layers", not missing and supply_pins == {"M9"},
                 f"grid on {sorted(design['special_layers'])}, supply pins on {sorted(supply_pins)}")


def check_thresholds(report, design):
    cells = [component["master"] for component in design["components"].values()
             if component["master"].endswith(("_R", "_L", "_SL")) and not component["master"].startswith("TAPCELL")]
    slvt = 100.0 * sum(master.endswith("_SL") for master in cells) / len(cells)
    report.check("SLVT share", slvt <= SLVT_LIMIT, f"{slvt:.1f}% of {len(cells)} cells, limit {SLVT_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, which placement starts from")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with sites, cells and macros")
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--pending", help="the pending list, whose layout-ITEM rows hold open items")
    arguments = parser.parse_args()

    try:
        report = Report(read_pending(arguments.pending))
    except (InputError, OSError) as error:
        print(f"FAIL input: {error}")
        print("0 passed, 1 failed")
        return 1
    try:
        settings = read_config(arguments.config)
        order = read_pin_order(arguments.pins)
        sizes, sites = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
        floorplan = read_def(arguments.floorplan_def)
        check_outline(report, design, settings, sites)
        core = check_utilization(report, design, floorplan, sizes, sites)
        check_macros(report, design, sizes, settings, core)
        check_pins(report, design, order)
        check_chains(report, design, settings)
        check_layers(report, design, settings)
        check_thresholds(report, design)
    except InputError as error:
        print(f"FAIL input: {error}")
        report.failed += 1
    unknown = sorted(set(report.pending) - report.seen)
    if unknown and not report.failed:
        print(f"FAIL pending: rows that name no item of this check: {unknown}")
        report.failed += 1
    print(f"{report.passed} passed, {report.open} open, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
