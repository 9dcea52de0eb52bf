#!/usr/bin/env python3
"""Flops that load under an enable in a synthesized netlist, grouped by unit and by enable net.

A flop counts as enabled when synthesis names it as an enable flop and the cell that drives its D
input reads the flop's own output, which is the enable multiplexer. The other input of the AND term
that holds that output is the enable (or its inverse). With a SAIF file of a netlist run, each
group's share of cycles with the enable asserted is added."""
import argparse
import collections
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
CELL = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


class InputError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"netlist {path}: missing")
    text = path.read_text()
    cells = []
    for kind, name, body in CELL.findall(text):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        cells.append((kind, clean(name), {pin: clean(net) for pin, net in PIN.findall(body)}))
    if not cells:
        raise InputError(f"netlist {path}: no cells read")
    return cells


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "(top)"


def trace(driver, net):
    """The net behind buffers and inverters, and whether an odd number of inverters lies between."""
    parity = 0
    while True:
        cell = driver.get(net)
        if cell is None or not (INVERTER.match(cell[0]) or BUFFER.match(cell[0])):
            return net, parity
        if INVERTER.match(cell[0]):
            parity ^= 1
        net = cell[2]["A"]


def find_groups(cells):
    driver = {}
    readers = collections.defaultdict(list)
    for cell in cells:
        kind, name, pins = cell
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = cell
            else:
                readers[net].append(cell)

    flops = [cell for cell in cells if FLOP.match(cell[0])]
    groups = collections.defaultdict(list)
    multiplexers = set()
    merged = collections.Counter()
    enabled = collections.Counter()
    total = collections.Counter()
    for kind, name, pins in flops:
        unit = unit_of(name)
        total[unit] += 1
        if "_DFFE_" not in name:
            continue
        enabled[unit] += 1
        output = {pins.get("QN"), pins.get("Q")} - {None}
        for net in list(output):
            for reader in readers.get(net, []):
                if INVERTER.match(reader[0]):
                    output.add(reader[2]["Y"])
        source = driver.get(pins.get("D"))
        while source is not None and (INVERTER.match(source[0]) or BUFFER.match(source[0])):
            source = driver.get(source[2]["A"])
        if source is None:
            merged[unit] += 1
            continue
        source_kind, source_name, source_pins = source
        held = [pin for pin, net in source_pins.items() if pin not in OUTPUTS and net in output]
        letters = {pin[0] for pin in held}
        if not held or len(letters) != 1:
            merged[unit] += 1
            continue
        letter = letters.pop()
        partners = {trace(driver, net) for pin, net in source_pins.items()
                    if pin not in OUTPUTS and pin[0] == letter and pin not in held}
        if len(partners) != 1:
            merged[unit] += 1
            continue
        (enable, parity), = partners
        # An AND term holds the output while its partner is 1, an OR term while it is 0
        hold_level = 0 if source_kind.startswith(("OA", "OR")) else 1
        load_level = (1 - hold_level) ^ parity
        multiplexers.add(source_name)
        groups[(unit, enable, load_level)].append(name)
    return groups, multiplexers, merged, enabled, total


def read_saif(path):
    """T0 and T1 of every net in the SAIF file, by its name below the scope."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"activity {path}: missing")
    text = path.read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration:
        raise InputError(f"activity {path}: no DURATION")
    levels = {}
    for name, body in re.findall(r"\(\s*(\\?[^\s()]+)\s*((?:\(T[01X]\s+\d+\)\s*)+)", text):
        times = dict(re.findall(r"\((T[01X])\s+(\d+)\)", body))
        levels[clean(name).replace("\\", "")] = (int(times.get("T0", 0)), int(times.get("T1", 0)))
    if not levels:
        raise InputError(f"activity {path}: no nets read")
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--saif", help="activity of a netlist run over the window to judge")
    parser.add_argument("--minimum", type=int, default=8, help="smallest group listed one by one")
    parser.add_argument("--top", type=int, default=40, help="groups listed one by one")
    args = parser.parse_args()
    try:
        cells = read_netlist(args.netlist)
        groups, multiplexers, merged, enabled, total = find_groups(cells)
        levels = read_saif(args.saif) if args.saif else None
    except InputError as error:
        print(f"enable groups: FAIL, {error}")
        return 1

    by_unit = collections.defaultdict(list)
    for key, members in groups.items():
        by_unit[key[0]].append((key, members))

    print("unit flops enabled in_groups groups groups_8 flops_in_groups_8 merged")
    for unit in sorted(total):
        listed = by_unit.get(unit, [])
        large = [members for key, members in listed if len(members) >= args.minimum]
        print(unit, total[unit], enabled[unit], sum(len(m) for _, m in listed), len(listed), len(large),
              sum(len(m) for m in large), merged[unit])
    all_listed = [members for members in groups.values()]
    large = [members for members in all_listed if len(members) >= args.minimum]
    print("total", sum(total.values()), sum(enabled.values()), sum(len(m) for m in all_listed), len(all_listed),
          len(large), sum(len(m) for m in large), sum(merged.values()))
    print(f"enable_multiplexers {len(multiplexers)}")

    if levels is not None:
        print()
        print("unit flops_in_groups_8 load_share_weighted groups_read")
        missing = 0
        for unit in sorted(by_unit):
            weight = 0.0
            flops = 0
            for (name, enable, load_level), members in by_unit[unit]:
                if len(members) < args.minimum:
                    continue
                level = levels.get(enable)
                if level is None:
                    missing += 1
                    continue
                t0, t1 = level
                share = (t1 if load_level else t0) / max(1, t0 + t1)
                weight += share * len(members)
                flops += len(members)
            if flops:
                print(unit, flops, f"{weight / flops:.3f}", "")
        print(f"groups_without_activity {missing}")

    print()
    print("largest groups: unit enable flops example" + (" load_share" if levels is not None else ""))
    ranked = sorted(groups.items(), key=lambda item: -len(item[1]))[:args.top]
    for (unit, enable, load_level), members in ranked:
        line = f"{unit} {'' if load_level else '~'}{enable} {len(members)} {members[0].split('$')[0]}"
        if levels is not None:
            level = levels.get(enable)
            line += " -" if level is None else f" {level[load_level] / max(1, sum(level)):.3f}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
