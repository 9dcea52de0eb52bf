#!/usr/bin/env python3
"""Listing of the block's hand-off views, with figures read back from each timing model."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
FILES = ["levelgen.gds", "levelgen.v", "levelgen.def", "levelgen.lef", "levelgen.sdc", "levelgen_bist.sdc",
         "levelgen_shift.sdc", "levelgen.spef"] + [f"levelgen_{corner}.lib" for corner in CORNERS]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')
BESIDE_SCRIPT = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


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


def find_pin(group, name):
    for child in group.groups:
        if child.kind == "pin" and name in child.names:
            return child
        found = find_pin(child, name)
        if found is not None:
            return found
    return None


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


def model_figures(path, clock, output, data_input):
    library = parse_liberty(path.read_text(), path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells where the model has one")
    pins = {}
    for name in (output, data_input):
        pins[name] = find_pin(cells[0], name)
        if pins[name] is None:
            raise ViewError(f"{path}: no pin {name}")
    delays = first_points(pins[output], clock, "rising_edge", ("cell_rise", "cell_fall"), path)
    setups = first_points(pins[data_input], clock, "setup_rising", ("rise_constraint", "fall_constraint"), path)
    holds = first_points(pins[data_input], clock, "hold_rising", ("rise_constraint", "fall_constraint"), path)
    return {
        "library": library.names[0] if library.names else "?",
        "voltage": library.attributes.get("nom_voltage", "?"),
        "temperature": library.attributes.get("nom_temperature", "?"),
        "early": min(delays),
        "late": max(delays),
        "setup": max(setups),
        "hold": max(holds),
    }


def sourced_files(path):
    """Files that an SDC sources, resolved as a reader in any folder will find them."""
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0] != "source":
            continue
        argument = words[1].strip() if len(words) > 1 else ""
        beside = BESIDE_SCRIPT.match(argument)
        if beside:
            found.append((number, path.parent / beside.group(1)))
        elif argument.startswith("/") and " " not in argument:
            found.append((number, Path(argument)))
        else:
            raise ViewError(f"{path}:{number}: sources {argument}, which depends on the reader's folder")
    return found


def check(folder, clock, output, data_input):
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

    for name in FILES:
        path = folder / name
        if path.suffix == ".sdc" and path.is_file():
            try:
                for number, source in sourced_files(path):
                    if not source.is_file():
                        failures.append(f"{name}:{number}: sources {source}, which does not exist")
            except ViewError as error:
                failures.append(str(error))

    figures = {}
    for corner in CORNERS:
        path = folder / f"levelgen_{corner}.lib"
        if not path.is_file() or not path.stat().st_size:
            continue
        try:
            figures[corner] = model_figures(path, clock, output, data_input)
        except (ViewError, ValueError) as error:
            failures.append(str(error))

    lines += ["", "Timing models (ps, V, C), each table read at its first point (least transition and load)",
              f"{'corner':<8} {'library':<18} {'voltage':>7} {'temp':>5} "
              f"{clock + '->' + output + ' min':>26} {'max':>7} {data_input + ' setup':>24} {'hold':>7}"]
    for corner, values in figures.items():
        lines.append(f"{corner:<8} {values['library']:<18} {values['voltage']:>7} {values['temperature']:>5} "
                     f"{values['early']:>26.1f} {values['late']:>7.1f} {values['setup']:>24.1f} "
                     f"{values['hold']:>7.1f}")

    if "slow" in figures and "fast" in figures:
        for side in ("early", "late"):
            if figures["fast"][side] >= figures["slow"][side]:
                failures.append(f"the fast model's {side} clock-to-output ({figures['fast'][side]:.1f} ps) is not "
                                f"below the slow model's ({figures['slow'][side]:.1f} ps)")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output", default="m_level_tdata[0]")
    parser.add_argument("--input", default="s_ingest_tdata[0]")
    parser.add_argument("--out", type=Path, help="listing file, written only when every view passes")
    arguments = parser.parse_args()

    lines, failures = check(arguments.folder, arguments.clock, arguments.output, arguments.input)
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
