#!/usr/bin/env python3
"""Scan flush of a layout netlist: testbench set-up before the simulation, and its check after."""
import argparse
import json
import re
import sys
from pathlib import Path

FIXED_PORTS = {"clk": "clk", "scan_en": "scan_en", "test_mode": "test_mode", "scan_in": "scan_in",
               "scan_out": "scan_out"}
HELD_INPUTS = {"rst_n": "1'b1"}
QUIET_INPUT = "'0"
ENABLE_PINS = ("ce_in", "we_in", "wen_in", "ren_in")
THRESHOLDS = ("R", "L", "SL")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
EXTRA_CYCLES = 32


class InputError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text()


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//.*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE)


def tokens(text, path):
    # Block comments become blank lines, so that every token lies on one line.
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    for number, line in enumerate(text.splitlines(), 1):
        position = 0
        while position < len(line):
            match = TOKEN.match(line, position)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                value = match.group(kind)
                if kind == "escaped":
                    kind, value = "name", value[1:]
                yield kind, value, number
            position = match.end()


def statements(text, path):
    statement = []
    for kind, value, line in tokens(text, path):
        if not statement and value == "endmodule":
            yield [(kind, value, line)]
            continue
        if value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value, line))
    if statement:
        raise InputError(f"{path}:{statement[0][2]}: statement without an end")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = {}


def parse_expression(items, index, path):
    """Returns the bits of one connection and the index after it."""
    kind, value, line = items[index]
    if value == "{":
        bits = []
        index += 1
        while True:
            part, index = parse_expression(items, index, path)
            bits.extend(part)
            if items[index][1] == ",":
                index += 1
            elif items[index][1] == "}":
                return bits, index + 1
            else:
                raise InputError(f"{path}:{items[index][2]}: unparsed concatenation")
    if kind == "number":
        return [value], index + 1
    if kind != "name":
        raise InputError(f"{path}:{line}: unparsed connection at {value!r}")
    if index + 3 < len(items) and items[index + 1][1] == "[" and items[index + 3][1] == "]":
        return [f"{value}[{items[index + 2][1]}]"], index + 4
    return [value], index + 1


def read_netlist(path):
    netlist = Netlist()
    text = read(path)
    modules = 0
    for items in statements(text, path):
        words = [value for _, value, _ in items]
        line = items[0][2] if items else 0
        if not words:
            raise InputError(f"{path}:{line}: empty statement")
        if words[0] == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}:{line}: more than one module; a flat netlist is expected")
        elif words[0] == "endmodule":
            continue
        elif words[0] in ("input", "output", "inout", "wire"):
            width = None
            names = words[1:]
            if names[:1] == ["["]:
                if len(names) < 5 or names[2] != ":" or names[4] != "]":
                    raise InputError(f"{path}:{line}: unparsed declaration")
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            if words[0] != "wire":
                for name in names:
                    if name != ",":
                        netlist.ports[name] = (words[0], width)
        elif words[0] == "assign":
            left, index = parse_expression(items, 1, path)
            if index >= len(items) or items[index][1] != "=":
                raise InputError(f"{path}:{line}: unparsed assignment")
            right, index = parse_expression(items, index + 1, path)
            if index != len(items) or len(left) != len(right):
                raise InputError(f"{path}:{line}: unparsed assignment")
            netlist.assigns.update(zip(left, right))
        elif len(words) >= 4 and items[0][0] == "name" and items[1][0] == "name" and words[2] == "(":
            master, name = words[0], words[1]
            pins = {}
            index = 3
            while words[index] != ")":
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise InputError(f"{path}:{items[index][2]}: unparsed pin of {name}")
                pin = words[index + 1]
                index += 3
                if words[index] == ")":
                    pins[pin] = []
                else:
                    pins[pin], index = parse_expression(items, index, path)
                if words[index] != ")":
                    raise InputError(f"{path}:{items[index][2]}: unparsed pin {pin} of {name}")
                index += 1
            if index != len(words) - 1:
                raise InputError(f"{path}:{line}: unparsed instance {name}")
            netlist.instances[name] = (master, pins)
        else:
            raise InputError(f"{path}:{line}: unparsed statement starting {' '.join(words[:3])!r}")
    if modules != 1:
        raise InputError(f"{path}: no module")
    return netlist


# Cell and macro models

MODULE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.DOTALL)
OUTPUT = re.compile(r"\boutput\b(.*?)(?=;|\binput\b|\boutput\b|\binout\b)", re.DOTALL)


def model_outputs(text):
    outputs = {}
    for name, body in MODULE.findall(text):
        pins = set()
        for declaration in OUTPUT.findall(body):
            declaration = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b|[()]", " ", declaration)
            pins.update(part.strip() for part in declaration.split(",") if part.strip())
        outputs[name] = pins
    return outputs


def cell_models(cell_dir, run_dir):
    """Kit models of every threshold, the other thresholds as renamed copies in the run folder."""
    sources = sorted(Path(cell_dir).glob("*_RVT_*.v")) + [Path(cell_dir) / "empty.v"]
    files = []
    outputs = {}
    copies = Path(run_dir) / "cells"
    copies.mkdir(parents=True, exist_ok=True)
    for source in sources:
        text = read(source)
        for threshold in THRESHOLDS:
            if threshold == "R":
                target, renamed = source.resolve(), text
            else:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
                target = copies / f"{source.stem}_{threshold}.v"
                target.write_text(renamed)
            files.append(str(target))
            outputs.update(model_outputs(renamed))
    return files, outputs


# Chains

def read_chains(path):
    chains = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"^chain (\d+) (\d+) (.+)$", line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
        members = [re.sub(r"\\(.)", r"\1", name) for name in match.group(3).split()]
        if int(match.group(1)) != len(chains) or int(match.group(2)) != len(members):
            raise InputError(f"{path}:{number}: chain {match.group(1)} out of order or its count "
                             f"{match.group(2)} is not its {len(members)} flops")
        chains.append(members)
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.inputs = set()
        for name, (direction, width) in netlist.ports.items():
            if direction == "input":
                self.inputs.update([name] if width is None else [f"{name}[{bit}]" for bit in range(width)])
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if pin in outputs.get(master, ()) and len(bits) == 1:
                    self.drivers.setdefault(bits[0], []).append((name, master, pin))

    def back(self, net, what):
        """Follows a scan net back through buffers and inverters to a flop or an input port."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise InputError(f"{what}: the scan path loops at net {net}")
            seen.add(net)
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net in self.inputs:
                return net, inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise InputError(f"{what}: net {net} has {len(drivers)} drivers")
            name, master, _ = drivers[0]
            if SCAN_FLOP.match(master):
                return name, inversions
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                raise InputError(f"{what}: the scan path passes through {name} ({master})")
            net = self.netlist.instances[name][1]["A"][0]


# Pattern: 32-bit frames of the chain index, a frame count and a walking one, least significant bit first

def pattern(chain, cycles):
    bits = []
    frame = 0
    while len(bits) < cycles:
        word = chain | (frame & 0xFFF) << 4 | 1 << (16 + frame % 16)
        bits.extend((word >> bit) & 1 for bit in range(32))
        frame += 1
    return bits[:cycles]


def escaped(name):
    return f"\\{name} "


def prepare(arguments):
    run_dir = Path(arguments.dir).resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_flush_dump.txt", "sim.status", "sim.log"):
        (run_dir / stale).unlink(missing_ok=True)

    netlist = read_netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    files, outputs = cell_models(arguments.cells, run_dir)
    macro_models = {}
    for path in arguments.macro:
        macro_outputs = model_outputs(read(path))
        outputs.update(macro_outputs)
        macro_models.update({name: read(path) for name in macro_outputs})

    missing = sorted({master for master, _ in netlist.instances.values()} - set(outputs))
    if missing:
        raise InputError(f"no simulation model for {', '.join(missing[:5])}")

    # Ports
    count = len(chains)
    for port in ("clk", "scan_en", "test_mode"):
        if netlist.ports.get(port) != ("input", None):
            raise InputError(f"{arguments.netlist}: no single-bit input {port}")
    if netlist.ports.get("scan_in") != ("input", count) or netlist.ports.get("scan_out") != ("output", count):
        raise InputError(f"{arguments.netlist}: scan_in and scan_out are not {count} bits wide, one for each chain")

    # Length and polarity of each chain, every flop inverting
    tracer = Tracer(netlist, outputs)
    expected = []
    for index, members in enumerate(chains):
        inversions = len(members)
        for member in members:
            master, pins = netlist.instances.get(member, ("", {}))
            if not SCAN_FLOP.match(master):
                raise InputError(f"chain {index}: {member} is not a scan flop of the netlist")
            if len(pins.get("SI", [])) != 1:
                raise InputError(f"chain {index}: the scan input of {member} is not connected")
            inversions += tracer.back(pins["SI"][0], f"chain {index}, {member}")[1]
        inversions += tracer.back(f"scan_out[{index}]", f"chain {index}, scan_out")[1]
        expected.append({"length": len(members), "inverted": inversions % 2 == 1})

    # Macro enables
    enables = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if master in macro_models:
            found = [pin for pin in ENABLE_PINS if re.search(rf"\b{pin}\b", macro_models[master])]
            if not found:
                raise InputError(f"{name} ({master}): no enable pin among {', '.join(ENABLE_PINS)}")
            enables.extend(f"{name}.{pin}" for pin in found)
    if not enables:
        raise InputError(f"{arguments.netlist}: no macros")

    # Testbench inputs
    cycles = 2 * max(chain["length"] for chain in expected) + EXTRA_CYCLES
    patterns = [pattern(index, cycles) for index in range(count)]
    with open(run_dir / "scan_flush_pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(count))) + "\n")

    (run_dir / "scan_flush_sizes.svh").write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int ENABLES = {len(enables)};\n"
        f"localparam string PATTERN_FILE = \"{run_dir / 'scan_flush_pattern.txt'}\";\n"
        f"localparam string DUMP_FILE = \"{run_dir / 'scan_flush_dump.txt'}\";\n")

    connections = []
    for port, (direction, _) in netlist.ports.items():
        if port in FIXED_PORTS:
            connections.append(f"    .{escaped(port)}({FIXED_PORTS[port]})")
        elif direction == "input":
            connections.append(f"    .{escaped(port)}({HELD_INPUTS.get(port, QUIET_INPUT)})")
        else:
            connections.append(f"    .{escaped(port)}()")
    lines = ["levelgen dut (", ",\n".join(connections), ");", ""]
    for index, enable in enumerate(enables):
        instance, pin = enable.rsplit(".", 1)
        lines.append(f"assign macro_enable[{index}] = dut.{escaped(instance)}.{pin};")
    (run_dir / "scan_flush_dut.svh").write_text("\n".join(lines) + "\n")

    model_files = files + [str(Path(path).resolve()) for path in arguments.macro]
    sources = model_files + [str(Path(arguments.netlist).resolve()), str(Path(arguments.bench).resolve())]
    (run_dir / "files.f").write_text(f"+incdir+{run_dir}\n" + "\n".join(sources) + "\n")

    (run_dir / "scan_flush.json").write_text(json.dumps(
        {"cycles": cycles, "chains": expected, "enables": enables, "netlist": str(arguments.netlist)}, indent=1))
    lengths = [chain["length"] for chain in expected]
    print(f"scan flush: {count} chains of {min(lengths)} to {max(lengths)} flops, {len(enables)} macro enable pins, "
          f"{cycles} shift cycles")


# Check

def read_dump(path, count, cycles, enables):
    observed = []
    faults = {}
    ended = False
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if ended:
            raise InputError(f"{path}:{number}: line after the end {line!r}")
        if len(words) == 3 and words[0] == "out" and words[1] == str(len(observed)) and len(words[2]) == count:
            observed.append(words[2][::-1])
        elif len(words) == 4 and words[0] == "enable" and words[1].isdigit() and int(words[1]) < len(enables):
            faults[int(words[1])] = (words[2], words[3])
        elif words == ["end", str(cycles)]:
            ended = True
        else:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
    if not ended or len(observed) != cycles:
        raise InputError(f"{path}: the simulation stopped after {len(observed)} of {cycles} cycles")
    return observed, faults


def as_number(bits):
    return sum(bit << index for index, bit in enumerate(bits))


def best_source(observed, patterns, cycles):
    """The chain input, delay and polarity that the whole known output follows, if any."""
    known = as_number([value in "01" for value in observed])
    ones = as_number([value == "1" for value in observed])
    everything = (1 << cycles) - 1
    for source, bits in enumerate(patterns):
        sent = as_number(bits)
        for delay in range(1, cycles):
            window = everything & ~((1 << delay) - 1) & known
            if window.bit_count() < 32:
                break
            shifted = (sent << delay) & everything
            for inverted in (False, True):
                expected = shifted ^ (everything if inverted else 0)
                if (ones ^ expected) & window == 0:
                    return source, delay, inverted
    return None


def check(arguments):
    run_dir = Path(arguments.dir)
    setup = json.loads(read(run_dir / "scan_flush.json"))
    status = read(run_dir / "sim.status").strip()
    if status == "124":
        raise InputError("the simulation timed out")
    if status != "0":
        raise InputError(f"the simulator exited with {status} (see {run_dir / 'sim.log'})")

    cycles = setup["cycles"]
    chains = setup["chains"]
    enables = setup["enables"]
    observed, faults = read_dump(run_dir / "scan_flush_dump.txt", len(chains), cycles, enables)
    patterns = [pattern(index, cycles) for index in range(len(chains))]

    failed = 0
    for index, chain in enumerate(chains):
        length = chain["length"]
        inverted = int(chain["inverted"])
        output = [observed[cycle][index] for cycle in range(cycles)]
        wrong = [cycle for cycle in range(length, cycles)
                 if output[cycle] != str(patterns[index][cycle - length] ^ inverted)]
        compared = cycles - length
        polarity = "inverted" if inverted else "not inverted"
        if not wrong:
            print(f"chain {index}: PASS, {length} flops, {polarity}, {compared} of {compared} bits "
                  f"after {length} cycles")
            continue
        failed += 1
        source = best_source(output, patterns, cycles)
        if source is None:
            found = "no scan input and delay matches the output"
        else:
            found = (f"scan_out[{index}] follows scan_in[{source[0]}] after {source[1]} cycles, "
                     f"{'inverted' if source[2] else 'not inverted'}")
        print(f"chain {index}: FAIL, {length} flops, {polarity}, {len(wrong)} of {compared} bits wrong "
              f"from cycle {wrong[0]}; {found}")

    for index, (cycle, value) in sorted(faults.items()):
        print(f"macro enable {enables[index]}: FAIL, {value} at cycle {cycle}")
    macros = len({enable.rsplit('.', 1)[0] for enable in enables})
    if not faults:
        print(f"macro enables: PASS, {len(enables)} pins on {macros} macros held at 0 for {cycles} cycles")

    if failed or faults:
        print(f"scan flush: FAIL, {failed} of {len(chains)} chains, {len(faults)} macro enable pins")
        return 1
    print(f"scan flush: PASS, {len(chains)} chains, {macros} macros")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True, help="the stitching report")
    setup.add_argument("--cells", required=True, help="folder of the kit's cell models")
    setup.add_argument("--macro", action="append", default=[], help="SRAM model, once each")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--dir", required=True)
    result = commands.add_parser("check")
    result.add_argument("--dir", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except InputError as error:
        print(f"scan flush: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
