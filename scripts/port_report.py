#!/usr/bin/env python3
"""Tables of the stream ports, by stream, from the port listing of flow/port_report.tcl."""

import argparse
import re
import statistics
import sys

STREAMS = ("ingest", "level", "value")
SECTIONS = ("Clock arrival", "Ports", "Setup paths")
REACHES = ("buffers", "gate", "logic")

DEFINITIONS = """\
Distance is the Manhattan distance from the pin to the centre of its port register. The port register of an input
is the nearest register that its net reaches through buffers and inverters, or through these and the register's own
input gate (the load enable or synchronous reset of an RTL register, mapped onto a plain flop). That of an output is
the register that drives it through buffers and inverters. A port that reaches registers only through logic is given
the nearest register of its cone and is left out of the arrival figures. Arrivals are those of the rising clock edge
at the register, midway between early and late, against the mean over every register of clk, as the sign-off reads
the skew at port registers. The sign-off counts every register on a port path as a port register, which is a wider
set than the one used here."""


def read_listing(path):
    """Title match, source lines and sections ({title: rows of words}) of one listing."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    title = re.match(r"Stream ports at the (\w+) corner \((\w+)\), (\w+) mode$", lines[0]) if lines else None
    if not title:
        raise ValueError(f"{path}: not a port listing")
    sources = []
    sections = {}
    section = None
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            section = None
        elif section is not None:
            sections[section].append((number, words))
        elif words[0] in ("database", "parasitics", "constraints"):
            sources.append(" ".join(words))
        elif line.startswith("Arrivals "):
            continue
        else:
            match = re.match(r"(Clock arrival|Ports|Setup paths)\b", line)
            if not match:
                raise ValueError(f"{path} line {number}: unparsed line: {line}")
            section = match.group(1)
            sections[section] = []
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ValueError(f"{path}: no section {', '.join(missing)}")
    return title, sources, sections


def table(path, title, rows, numbers=()):
    """Rows under the section's header row as dictionaries, with the named columns as floats."""
    if not rows:
        raise ValueError(f"{path}: section {title} is empty")
    _, header = rows[0]
    found = []
    for number, words in rows[1:]:
        if len(words) != len(header):
            raise ValueError(f"{path} line {number}: unparsed line in {title}: {' '.join(words)}")
        row = dict(zip(header, words))
        for column in numbers:
            try:
                row[column] = float(row[column])
            except ValueError:
                raise ValueError(f"{path} line {number}: {column} of {words[0]} is {row[column]}") from None
        found.append(row)
    if not found:
        raise ValueError(f"{path}: section {title} has no rows")
    return found


def read_ports(path, rows):
    ports = []
    for number, words in rows[1:]:
        if len(words) > 5 and "-" in words[4:6]:
            raise ValueError(f"{path} line {number}: port {words[0]} has no pin location")
    for port in table(path, "Ports", rows, ("pin_x", "pin_y", "distance")):
        if port["stream"] not in STREAMS or port["dir"] not in ("input", "output") or port["reach"] not in REACHES:
            raise ValueError(f"{path}: port {port['port']}: unknown stream, direction or reach")
        if port["reach"] != "logic":
            if port["arrival"] == "-":
                raise ValueError(f"{path}: port {port['port']}: no clock arrival at its register")
            port["arrival"] = float(port["arrival"])
        ports.append(port)
    absent = [stream for stream in STREAMS if not any(port["stream"] == stream for port in ports)]
    if absent:
        raise ValueError(f"{path}: no port of the stream {', '.join(absent)}")
    return ports


def spread(values):
    return f"{min(values):.1f} / {statistics.mean(values):.1f} / {max(values):.1f}"


def stream_figures(ports, mean, paths):
    """One column of a stream's table: its figures, in table order."""
    if not ports:
        return {}
    column = {"ports": str(len(ports))}
    for reach, text in (("gate", "through an input gate"), ("logic", "through logic only")):
        column[f"register reached {text}"] = str(sum(port["reach"] == reach for port in ports))
    column["ports off the south edge"] = str(sum(port["edge"] != "S" for port in ports))
    distances = [port["distance"] for port in ports]
    nearest = min(ports, key=lambda port: port["distance"])
    farthest = max(ports, key=lambda port: port["distance"])
    column["distance min (um)"] = f"{nearest['distance']:.1f} {nearest['port']}"
    column["distance mean (um)"] = f"{statistics.mean(distances):.1f}"
    column["distance max (um)"] = f"{farthest['distance']:.1f} {farthest['port']}"

    timed = [port for port in ports if port["reach"] != "logic"]
    if timed:
        arrivals = [port["arrival"] for port in timed]
        column["arrival min / mean / max (ps)"] = spread(arrivals)
        column["arrival spread (ps)"] = f"{max(arrivals) - min(arrivals):.1f}"
        column["stream mean less block mean (ps)"] = f"{statistics.mean(arrivals) - mean:+.1f}"
        off = max(timed, key=lambda port: abs(port["arrival"] - mean))
        column["largest offset from block mean (ps)"] = f"{abs(off['arrival'] - mean):.1f} {off['port']}"
    names = {port["port"] for port in ports}
    column["paths in the worst hundred"] = str(sum(path["startpoint"] in names or path["endpoint"] in names
                                                   for path in paths))
    return column


def rst_table(rows):
    """A simple reStructuredText table, first row the header."""
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="port listing of one corner")
    arguments = parser.parse_args()

    try:
        title, sources, sections = read_listing(arguments.listing)
        clocks = table(arguments.listing, "Clock arrival", sections["Clock arrival"], ("registers", "mean"))
        ports = read_ports(arguments.listing, sections["Ports"])
        paths = table(arguments.listing, "Setup paths", sections["Setup paths"], ("rank", "slack"))
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    clock = next((row for row in clocks if row["clock"] == "clk"), None)
    if clock is None:
        print(f"error: {arguments.listing}: no arrival of clk", file=sys.stderr)
        return 1
    mean = clock["mean"]
    corner, process, mode = title.groups()

    print(f"Stream ports at the {corner} corner ({process}), {mode} mode")
    print()
    for line in sources:
        print(line)
    print(f"clk reaches {clock['registers']:.0f} registers, mean arrival {mean:.1f} ps.")
    print()
    print(DEFINITIONS)
    print()
    for stream in STREAMS:
        own = [port for port in ports if port["stream"] == stream]
        columns = {side: stream_figures([port for port in own if port["dir"] == side], mean, paths)
                   for side in ("input", "output")}
        columns["stream"] = stream_figures(own, mean, paths)
        names = list(columns["stream"])
        rows = [[stream, "inputs", "outputs", "stream"]]
        rows += [[name, *(column.get(name, "-") for column in columns.values())] for name in names]
        print(rst_table(rows))
        print()

    through_logic = [port for port in ports if port["reach"] == "logic"]
    print("Ports reached through logic only, with the nearest register of their cone")
    print()
    if through_logic:
        rows = [["port", "registers in cone", "distance (um)", "nearest register"]]
        rows += [[port["port"], port["registers"], f"{port['distance']:.1f}", port["register"]]
                 for port in through_logic]
        print(rst_table(rows))
    else:
        print("None.")
    print()

    streams = {port["port"]: port["stream"] for port in ports}
    port_paths = [path for path in paths if path["kind"] != "internal"]
    print(f"Port paths among the worst {len(paths)} setup paths (ps)")
    print()
    if port_paths:
        rows = [["rank", "slack", "stream", "startpoint", "endpoint"]]
        rows += [[f"{path['rank']:.0f}", f"{path['slack']:.2f}",
                  streams.get(path["startpoint"], streams.get(path["endpoint"], "other")),
                  path["startpoint"], path["endpoint"]] for path in port_paths]
        print(rst_table(rows))
    else:
        print("None.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
