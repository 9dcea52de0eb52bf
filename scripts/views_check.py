#!/usr/bin/env python3
"""Check of the block's hand-off views against each other, with a listing of what each holds."""
import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "bist", "shift")
TOP = "levelgen"
FILES = (["levelgen.gds", "levelgen.def", "levelgen.lef", "levelgen.v", "levelgen_pg.v", "levelgen.pins"]
         + [f"levelgen_{corner}.spef" for corner in CORNERS] + [f"levelgen_{corner}.lib" for corner in CORNERS]
         + [f"levelgen_{mode}.sdc" for mode in MODES])
SDC_SESSION = Path(__file__).resolve().parent / "views_sdc.tcl"
SDC_TIMEOUT = 900

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
UNMATCHED = re.compile(r"not found|does nothing|matches nothing|no \w+ matches", re.I)


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text, path):
    """The library group of a Liberty file, with every group and simple attribute."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(unquote(word) for word in tokens[position + 2:end])
            position = end + 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [unquote(word) for word in tokens[position + 2:close] if word != ","]
            following = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if following == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = close + 1
        else:
            position += 1
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: not a Liberty library")
    return libraries[0]


def liberty_pins(group):
    """Every pin group below a cell, bus members included."""
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from liberty_pins(child)


def first_points(pin, clock, timing_type, tables, path):
    """The first value of each named table in the pin's timing groups of one type and clock."""
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != timing_type:
            continue
        for table in timing.groups:
            if table.kind in tables and table.attributes.get("values"):
                values.append(float(table.attributes["values"][0].split(",")[0]))
    if not values:
        raise ViewError(f"{path}: {pin.names[0]} has no {timing_type} arc from {clock}")
    return values


def number(text):
    return float(str(text).strip().rstrip(";"))


# Pin order file

def read_pin_order(path):
    """Pins of each edge, west to east, as the pin order file gives them."""
    edges = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in ("north", "south", "east", "west"):
            raise ViewError(f"{path}:{line_number}: unparsed line {line!r}")
        edges.setdefault(words[0], []).append(words[2])
    return edges


# Abstract

def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE" and macro and pin is None and section is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin = None
            section = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif key == "RECT" and pin is not None and section == "pin":
            pin["rects"].append((layer, *(float(value) for value in words[1:5])))
    if macro != TOP or size is None:
        raise ViewError(f"{path}: no MACRO {TOP} with a SIZE")
    return size, pins, obstructions


def edge_of(rects, size):
    width, height = size
    touched = set()
    for _, x1, y1, x2, y2 in rects:
        if min(y1, y2) <= 0:
            touched.add("south")
        if max(y1, y2) >= height:
            touched.add("north")
        if min(x1, x2) <= 0:
            touched.add("west")
        if max(x1, x2) >= width:
            touched.add("east")
    return touched


def along(rects, edge):
    """Position of a pin along its edge, west to east or south to north."""
    coordinates = [(x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2 for _, x1, y1, x2, y2 in rects]
    return min(coordinates)


# Abstract of an earlier release
# The outline, the pins and the supply pins of a LEF, one line each, so that a later release's LEF can
# be held to an earlier one's.

def abstract_lines(size, pins):
    lines = [f"size {size[0]:.3f} {size[1]:.3f}"]
    for name in sorted(pins):
        pin = pins[name]
        shapes = " ".join(f"{layer} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}" for layer, x1, y1, x2, y2 in sorted(pin["rects"]))
        lines.append(f"pin {name} {pin['direction']} {pin['use']} {shapes}")
    return lines


def read_abstract(path):
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not lines or not lines[0].startswith("size "):
        raise ViewError(f"{path}: no size line")
    if not any(line.startswith("pin ") for line in lines):
        raise ViewError(f"{path}: no pin lines")
    for line in lines[1:]:
        if not line.startswith("pin "):
            raise ViewError(f"{path}: cannot read the line {line[:60]!r}")
    return lines


def compare_abstract(size, pins, reference_path):
    reference = read_abstract(reference_path)
    current = abstract_lines(size, pins)
    failures = []
    if current[0] != reference[0]:
        failures.append(f"levelgen.lef: outline {current[0]!r}, where the reference has {reference[0]!r}")
    named = {line.split()[1]: line for line in reference[1:]}
    found = {line.split()[1]: line for line in current[1:]}
    missing = sorted(set(named) - set(found))
    extra = sorted(set(found) - set(named))
    changed = sorted(name for name in set(named) & set(found) if named[name] != found[name])
    if missing:
        failures.append(f"levelgen.lef lacks {len(missing)} pins of the reference abstract, such as {missing[:3]}")
    if extra:
        failures.append(f"levelgen.lef has {len(extra)} pins that the reference abstract lacks, such as {extra[:3]}")
    if changed:
        failures.append(f"levelgen.lef: {len(changed)} pins differ from the reference abstract in direction, use or "
                        f"shapes, such as {changed[0]}")
    return failures


# Netlists

def netlist_ports(path):
    """{bit: direction} of the top module's ports, from the declarations after its header."""
    ports = {}
    with path.open() as file:
        for line in file:
            if line.startswith(f"module {TOP} "):
                break
        else:
            raise ViewError(f"{path}: no module {TOP}")
        for line in file:
            if line.rstrip().endswith(");"):
                break
        for line in file:
            if not line.strip():
                continue
            declaration = DECLARATION.match(line)
            if not declaration:
                break
            direction, high, low, names = declaration.groups()
            for name in (word.strip() for word in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(low), int(high) + step, step):
                    ports[f"{name}[{index}]"] = direction
    if not ports:
        raise ViewError(f"{path}: module {TOP} has no ports")
    return ports


# Layout

def read_die(path):
    with path.open() as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                return (values[2] - values[0]) / units, (values[3] - values[1]) / units
            if line.startswith("COMPONENTS"):
                break
    raise ViewError(f"{path}: no DIEAREA")


def gds_cells(path):
    """Size of the top cell in um, and the cells that hold no geometry with their instance counts."""
    try:
        import klayout.db as db
    except ImportError as error:
        raise ViewError(f"{path}: cannot read the GDS ({error})")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise ViewError(f"{path}: top cells {tops}, where the block is {TOP}")
    top = layout.cell(TOP)
    box = top.dbbox()
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell_index] = counts.get(instance.cell_index, 0) + instance.size()
    empty = {}
    for cell in layout.each_cell():
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if not shapes and not cell.child_cells():
            empty[cell.name] = counts.get(cell.cell_index(), 0)
    return (box.width(), box.height()), empty


# Timing models

def read_kit_corner(path):
    """Operating conditions and nominal voltage and temperature of a kit library, from its header."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        header = file.read(20000)
    conditions = re.search(r"operating_conditions\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", header)
    if not conditions:
        raise ViewError(f"{path}: no operating conditions in the header")
    values = dict(re.findall(r"(\w+)\s*:\s*([^;\s]+)\s*;", conditions.group(2)))
    nominal = dict(re.findall(r"\b(nom_\w+)\s*:\s*([^;\s]+)\s*;", header))
    return {"name": conditions.group(1), "process": number(values["process"]),
            "temperature": number(values["temperature"]), "voltage": number(values["voltage"]),
            "nom_voltage": number(nominal["nom_voltage"]), "nom_temperature": number(nominal["nom_temperature"])}


def check_corner(library, corner, kit, path):
    failures = []
    if library.names != [f"levelgen_{corner}"]:
        failures.append(f"{path}: library {library.names}, where the file is levelgen_{corner}")
    conditions = library.find("operating_conditions")
    if len(conditions) != 1:
        failures.append(f"{path}: {len(conditions)} operating_conditions groups, where the corner needs one")
        return failures
    own = conditions[0]
    if own.names != [kit["name"]]:
        failures.append(f"{path}: operating conditions {own.names}, where {corner} is {kit['name']}")
    if library.attributes.get("default_operating_conditions") != kit["name"]:
        failures.append(f"{path}: default operating conditions "
                        f"{library.attributes.get('default_operating_conditions')}, where {corner} is {kit['name']}")
    for key in ("process", "temperature", "voltage"):
        if key not in own.attributes or number(own.attributes[key]) != kit[key]:
            failures.append(f"{path}: operating {key} {own.attributes.get(key)}, where {corner} is {kit[key]:g}")
    for key in ("nom_voltage", "nom_temperature"):
        if key not in library.attributes or number(library.attributes[key]) != kit[key]:
            failures.append(f"{path}: {key} {library.attributes.get(key)}, where {corner} is {kit[key]:g}")
    supply = library.attributes.get("voltage_map")
    if supply and supply[0] == "VDD" and number(supply[1]) != kit["voltage"]:
        failures.append(f"{path}: VDD at {supply[1]} V, where {corner} is {kit['voltage']:g} V")
    return failures


def model_view(path, probes, clock):
    library = parse_liberty(path.read_text(), path)
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].names != [TOP]:
        raise ViewError(f"{path}: cells {[cell.names for cell in cells]}, where the model has one, {TOP}")
    cell = cells[0]
    pins = {pin.names[0]: pin for pin in liberty_pins(cell)}
    arcs = set()
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            arcs.add((name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "")))
    clocks = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
    figures = {"library": library.names[0] if library.names else "?", "arcs": arcs, "clocks": clocks,
               "directions": {name: pin.attributes.get("direction") for name, pin in pins.items()},
               "untimed": sorted(name for name, pin in pins.items() if not pin.find("timing"))}
    conditions = library.find("operating_conditions")
    figures["conditions"] = conditions[0].names[0] if conditions and conditions[0].names else "-"
    figures["voltage"] = library.attributes.get("nom_voltage", "?")
    figures["temperature"] = library.attributes.get("nom_temperature", "?")
    for name in (clock, probes["output"], probes["input"], probes["register_output"], probes["register_input"]):
        if name not in pins:
            raise ViewError(f"{path}: no pin {name}")
    tree = {}
    for side in ("min", "max"):
        found = [timing for timing in pins[clock].find("timing")
                 if timing.attributes.get("timing_type") == f"{side}_clock_tree_path"]
        values = [float(table.attributes["values"][0].split(",")[0])
                  for timing in found for table in timing.groups if table.attributes.get("values")]
        if not values:
            raise ViewError(f"{path}: {clock} has no {side}_clock_tree_path")
        tree[side] = min(values) if side == "min" else max(values)
    if not any(kind == "minimum_period" for name, _, kind in arcs if name == clock):
        raise ViewError(f"{path}: {clock} has no minimum_period")
    delays = first_points(pins[probes["output"]], clock, "rising_edge", ("cell_rise", "cell_fall"), path)
    figures["early"], figures["late"] = min(delays), max(delays)
    figures["setup"] = max(first_points(pins[probes["input"]], clock, "setup_rising",
                                        ("rise_constraint", "fall_constraint"), path))
    figures["hold"] = max(first_points(pins[probes["input"]], clock, "hold_rising",
                                       ("rise_constraint", "fall_constraint"), path))
    figures["register_late"] = max(first_points(pins[probes["register_output"]], clock, "rising_edge",
                                                ("cell_rise", "cell_fall"), path))
    figures["register_setup"] = max(first_points(pins[probes["register_input"]], clock, "setup_rising",
                                                 ("rise_constraint", "fall_constraint"), path))
    first_points(pins[probes["register_input"]], clock, "hold_rising", ("rise_constraint", "fall_constraint"), path)
    figures["tree"] = tree
    return library, figures


# Constraints

def sdc_text_failures(path):
    failures = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if not code.strip():
            continue
        where = f"{path.name}:{line_number}"
        if re.search(r"(^|\[|;)\s*source\s", code):
            failures.append(f"{where}: sources a file, where the view stands alone")
        if re.search(r"mean_arrival|/opt/signoff", code):
            failures.append(f"{where}: uses the sign-off command's procedure")
        if re.match(r"\s*set_(input|output)_delay\b", code):
            if "-reference_pin" in code:
                failures.append(f"{where}: port delay counts from a reference pin")
            if "{*}" in code:
                failures.append(f"{where}: port delay takes its options from a variable")
            value = re.search(r"\s-(?:max|min)\s+(\S+)", code) or re.search(r"\]\s+(\S+)\s+\[", code)
            if not value or not re.fullmatch(r"-?\d+(\.\d+)?", value.group(1)):
                failures.append(f"{where}: port delay is not a number: {code.strip()}")
    return failures


def load_sdc(layout, liberty, netlist, sdc, work):
    """Messages of reading one SDC on the netlist, and whether the session ran to its end."""
    environment = dict(os.environ, LIBERTY=" ".join(str(path) for path in liberty), NETLIST=str(netlist),
                       SDC=str(sdc), TOP=TOP)
    log = work / f"sdc_{sdc.stem}.log"
    command = shlex.split(layout) + [str(SDC_SESSION)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SDC_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"{sdc.name}: the session reading it did not run ({error})"], 0
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = output.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("views_sdc: reading")), None)
    finished = any(line.startswith("views_sdc: read ") for line in lines)
    failures = []
    if result.returncode != 0 or start is None or not finished:
        tail = " | ".join(lines[-3:])
        failures.append(f"{sdc.name}: the session reading it failed (exit {result.returncode}): {tail}")
    warnings = 0
    for line in lines[start + 1 if start is not None else 0:]:
        if re.search(r"\b(ERROR|Error)\b", line) or UNMATCHED.search(line):
            failures.append(f"{sdc.name}: {line.strip()}")
        elif "WARNING" in line:
            warnings += 1
    return failures, warnings


# The check

def check(folder, options):
    failures = []
    lines = [f"Hand-off views in {folder}", "", f"{'file':<24} {'bytes':>12}"]
    for name in FILES:
        path = folder / name
        if not path.is_file():
            failures.append(f"{name} is missing")
            continue
        size = path.stat().st_size
        lines.append(f"{name:<24} {size:>12,}")
        if size == 0:
            failures.append(f"{name} is empty")

    def present(name):
        path = folder / name
        return path.is_file() and path.stat().st_size > 0

    def attempt(action, *arguments):
        try:
            return action(*arguments)
        except (ViewError, ValueError, KeyError, IndexError, OSError) as error:
            failures.append(str(error))
            return None

    # Pins of the abstract, in the pin order
    order = attempt(read_pin_order, folder / "levelgen.pins") if present("levelgen.pins") else None
    abstract = attempt(read_lef, folder / "levelgen.lef") if present("levelgen.lef") else None
    signals = None
    if abstract:
        size, pins, obstructions = abstract
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        lines += ["", f"Abstract: {size[0]:g} x {size[1]:g} um, {len(signals)} signal pins, "
                      f"obstructions on {', '.join(sorted(obstructions)) or 'no layer'}"]
        if not obstructions:
            failures.append("levelgen.lef has no obstructions")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = pins.get(supply)
            if pin is None or pin["use"] != use:
                failures.append(f"levelgen.lef has no {supply} pin with USE {use}")
                continue
            layers = sorted({rect[0] for rect in pin["rects"]})
            if layers != [options.supply_layer]:
                failures.append(f"levelgen.lef: {supply} is on {layers or 'no layer'}, where supplies are on "
                                f"{options.supply_layer}")
            lines.append(f"  {supply}: USE {use}, {len(pin['rects'])} shapes on {', '.join(layers)}")
        for name, pin in sorted(signals.items()):
            layers = sorted({rect[0] for rect in pin["rects"]})
            if layers != [options.pin_layer]:
                failures.append(f"levelgen.lef: {name} is on {layers or 'no layer'}, where pins are on "
                                f"{options.pin_layer}")
        if options.abstract:
            failures += attempt(compare_abstract, size, pins, options.abstract) or []
            lines.append(f"  outline, pins and supply pins compared with {options.abstract}")
        if order is not None:
            listed = [pin for edge in order.values() for pin in edge]
            missing = sorted(set(listed) - set(signals))
            extra = sorted(set(signals) - set(listed))
            if missing:
                failures.append(f"levelgen.lef lacks {len(missing)} pins of the pin order file: {missing[:5]}")
            if extra:
                failures.append(f"levelgen.lef has {len(extra)} pins that the pin order file lacks: {extra[:5]}")
            for edge, names in order.items():
                placed = [name for name in names if name in signals]
                for name in placed:
                    if edge_of(signals[name]["rects"], size) != {edge}:
                        failures.append(f"levelgen.lef: {name} is on the {sorted(edge_of(signals[name]['rects'], size))}"
                                        f" edge, where the pin order file puts it on the {edge}")
                ranked = sorted(placed, key=lambda name: along(signals[name]["rects"], edge))
                for position, (expected, found) in enumerate(zip(placed, ranked)):
                    if expected != found:
                        failures.append(f"levelgen.lef: {edge} pin {position + 1} is {found}, where the pin order "
                                        f"file has {expected}")
                        break
                lines.append(f"  {edge}: {len(placed)} pins, {placed[0] if placed else '-'} to "
                             f"{placed[-1] if placed else '-'}")

    # Outline of the layout views
    if abstract and present("levelgen.def"):
        die = attempt(read_die, folder / "levelgen.def")
        if die and any(abs(a - b) > 1e-3 for a, b in zip(die, abstract[0])):
            failures.append(f"levelgen.def's die is {die[0]:g} x {die[1]:g} um, the abstract's "
                            f"{abstract[0][0]:g} x {abstract[0][1]:g}")
    if present("levelgen.gds"):
        layout = attempt(gds_cells, folder / "levelgen.gds")
        if layout:
            extent, empty = layout
            lines.append(f"GDS: {TOP} {extent[0]:g} x {extent[1]:g} um")
            if abstract and any(abs(a - b) > 1e-3 for a, b in zip(extent, abstract[0])):
                failures.append(f"levelgen.gds's {TOP} is {extent[0]:g} x {extent[1]:g} um, the abstract's "
                                f"{abstract[0][0]:g} x {abstract[0][1]:g}")
            for name, count in sorted(empty.items()):
                accepted = name in options.empty_cell
                lines.append(f"  {name}: no geometry, {count} instances"
                             + (", the kit has no layout of it" if accepted else ""))
                if not accepted:
                    failures.append(f"levelgen.gds: cell {name} holds no geometry")

    # Ports of the netlists
    directions = {name: pin["direction"] for name, pin in signals.items()} if signals else None
    netlists = {}
    for name in ("levelgen.v", "levelgen_pg.v"):
        if present(name):
            netlists[name] = attempt(netlist_ports, folder / name)
    if netlists.get("levelgen_pg.v"):
        power = netlists["levelgen_pg.v"]
        for supply in ("VDD", "VSS"):
            if power.get(supply) != "inout":
                failures.append(f"levelgen_pg.v has no inout port {supply}")
        netlists["levelgen_pg.v"] = {name: way for name, way in power.items() if name not in ("VDD", "VSS")}
    for name, ports in netlists.items():
        if ports and directions is not None:
            failures += compare_ports(name, ports, directions)

    # Timing models
    probes = {"output": options.output, "input": options.input, "register_output": options.register_output,
              "register_input": options.register_input}
    kits = {}
    for entry in options.kit_corner:
        corner, _, path = entry.partition("=")
        kits[corner] = attempt(read_kit_corner, Path(path))
    figures = {}
    for corner in CORNERS:
        path = folder / f"levelgen_{corner}.lib"
        if not present(path.name):
            continue
        model = attempt(model_view, path, probes, options.clock)
        if model is None:
            continue
        library, figures[corner] = model
        if corner not in kits:
            failures.append(f"{path.name}: no kit library is named for the {corner} corner")
        elif kits[corner]:
            failures += check_corner(library, corner, kits[corner], path.name)
        if figures[corner]["clocks"] != [options.clock]:
            failures.append(f"{path.name}: clock pins {figures[corner]['clocks']}, where the block has {options.clock}")
        if directions is not None:
            failures += compare_ports(path.name, figures[corner]["directions"], directions)
    reference = next(iter(figures), None)
    for corner, values in figures.items():
        if values["arcs"] != figures[reference]["arcs"]:
            differ = sorted(values["arcs"] ^ figures[reference]["arcs"])
            failures.append(f"levelgen_{corner}.lib and levelgen_{reference}.lib differ in {len(differ)} arcs, "
                            f"such as {differ[0]}")

    lines += ["", "Timing models (ps, V, C), each table read at its first point (least transition and load)",
              f"{'corner':<8} {'conditions':<16} {'voltage':>7} {'temp':>5} {'tree min':>8} {'max':>6} "
              f"{'clk->q min':>10} {'max':>6} {'setup':>6} {'hold':>6} {'reg clk->q':>10} {'reg setup':>9} "
              f"{'arcs':>5} {'untimed':>7}"]
    for corner, values in figures.items():
        lines.append(f"{corner:<8} {values['conditions']:<16} {values['voltage']:>7} {values['temperature']:>5} "
                     f"{values['tree']['min']:>8.1f} {values['tree']['max']:>6.1f} {values['early']:>10.1f} "
                     f"{values['late']:>6.1f} {values['setup']:>6.1f} {values['hold']:>6.1f} "
                     f"{values['register_late']:>10.1f} {values['register_setup']:>9.1f} "
                     f"{len(values['arcs']):>5} {len(values['untimed']):>7}")
    if reference:
        untimed = figures[reference]["untimed"]
        lines.append(f"Pins without an arc: {compact(untimed) or 'none'}")
        lines.append(f"Probes: clk->q {options.output}, setup and hold {options.input}, register port "
                     f"{options.register_output} and {options.register_input}")
    if "slow" in figures and "fast" in figures:
        for side in ("early", "late"):
            if figures["fast"][side] >= figures["slow"][side]:
                failures.append(f"the fast model's {side} clock-to-output ({figures['fast'][side]:.1f} ps) is not "
                                f"below the slow model's ({figures['slow'][side]:.1f} ps)")

    # Parasitics
    for corner in CORNERS:
        name = f"levelgen_{corner}.spef"
        if present(name):
            with (folder / name).open() as file:
                head = file.read(4000)
            if f'*DESIGN "{TOP}"' not in head:
                failures.append(f"{name} is not a SPEF of {TOP}")

    # Constraints, as text and loaded on the netlist
    lines += ["", "Constraints, each read on levelgen.v with the slow corner's cells"]
    work = folder / "work"
    work.mkdir(exist_ok=True)
    for mode in MODES:
        path = folder / f"levelgen_{mode}.sdc"
        if not present(path.name):
            continue
        failures += sdc_text_failures(path)
        if not options.layout:
            failures.append(f"{path.name}: not loaded on the netlist, since no layout command was given")
            continue
        if not present("levelgen.v"):
            failures.append(f"{path.name}: not loaded, since levelgen.v is missing")
            continue
        found, warnings = load_sdc(options.layout, options.liberty, folder / "levelgen.v", path, work)
        failures += found
        lines.append(f"  {path.name}: {'loads' if not found else 'FAILS'}, {warnings} other warnings")
    return lines, failures


def compact(names, limit=12):
    """Bus bits run together, so a list of pins reads in one line."""
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    parts = []
    for base, indices in groups.items():
        bits = sorted(index for index in indices if index is not None)
        parts.append(base if not bits else f"{base}[{bits[0]}]" if len(bits) == 1
                     else f"{base}[{bits[0]}..{bits[-1]}] ({len(bits)})")
    return ", ".join(parts[:limit]) + (f" and {len(parts) - limit} more" if len(parts) > limit else "")


def compare_ports(name, ports, directions):
    """Failures where a view's ports differ from the abstract's in name or direction."""
    failures = []
    missing = sorted(set(directions) - set(ports))
    extra = sorted(set(ports) - set(directions))
    if missing:
        failures.append(f"{name} lacks {len(missing)} pins of the abstract: {missing[:5]}")
    if extra:
        failures.append(f"{name} has {len(extra)} pins that the abstract lacks: {extra[:5]}")
    turned = sorted(port for port in set(ports) & set(directions) if ports[port] != directions[port])
    if turned:
        failures.append(f"{name}: {len(turned)} pins differ in direction from the abstract, such as {turned[0]} "
                        f"({ports[turned[0]]}, abstract {directions[turned[0]]})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, nargs="?")
    parser.add_argument("--abstract", type=Path, help="reference abstract that the LEF's outline and pins must equal")
    parser.add_argument("--write-abstract", type=Path, metavar="LEF", help="print the abstract of a LEF and stop")
    parser.add_argument("--layout", help="command of the layout tool, for loading each SDC on the netlist")
    parser.add_argument("--liberty", action="append", default=[], type=Path, help="cell libraries for that")
    parser.add_argument("--kit-corner", action="append", default=[], help="CORNER=LIBERTY, a kit library of the corner")
    parser.add_argument("--pin-layer", default="M5")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--empty-cell", action="append", default=[], help="a cell that the kit gives no layout")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output", default="m_level_tdata[0]")
    parser.add_argument("--input", default="s_ingest_tdata[0]")
    parser.add_argument("--register-output", default="s_axil_rdata[0]")
    parser.add_argument("--register-input", default="s_axil_awaddr[0]")
    parser.add_argument("--out", type=Path, help="listing file, written only when every view passes")
    arguments = parser.parse_args()

    if arguments.write_abstract:
        size, pins, _ = read_lef(arguments.write_abstract)
        print("\n".join(abstract_lines(size, pins)))
        return 0
    if arguments.folder is None:
        parser.error("the views' folder is needed")

    lines, failures = check(arguments.folder, arguments)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    for failure in failures:
        print(f"error: {failure}", file=sys.stderr)
    if failures:
        return 1
    if arguments.out:
        arguments.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
