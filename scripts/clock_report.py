#!/usr/bin/env python3
"""Table of the clock tree figures across the corner reports of flow/clock_report.tcl."""

import argparse
import re
import sys


def read_report(path):
    """Corner name, source lines and sections ({title: list of rows}) of one corner report."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    match = re.match(r"Clock tree at the (\w+) corner", lines[0]) if lines else None
    if not match:
        raise ValueError(f"{path}: not a clock report")
    sources = {}
    sections = {}
    title = None
    for line in lines[1:]:
        words = line.split()
        if not words:
            title = None
        elif title is None and words[0] in ("database", "parasitics"):
            sources[words[0]] = " ".join(words[1:])
        elif title is None and not line.startswith("Arrivals"):
            title = re.sub(r" \(.*\)$", "", line)
            sections[title] = []
        elif title is not None:
            sections[title].append(words)
    return match.group(1), sources, sections


def table_rows(rows):
    """Rows under a header row as dictionaries."""
    if not rows:
        return []
    return [dict(zip(rows[0], row)) for row in rows[1:]]


def figures(path, sections):
    """The figures of one corner, in table order."""
    missing = [title for title in ("Clocks", "Gated and ungated registers", "SRAM clock pins", "Inserted cells", "Slack")
               if title not in sections]
    if missing:
        raise ValueError(f"{path}: no section {', '.join(missing)}")
    found = {}
    for clock in table_rows(sections["Clocks"]):
        name = clock["clock"]
        found[f"{name} registers"] = clock["registers"]
        found[f"{name} latency min / mean / max (ps)"] = (
            f"{clock['latency_min']} / {clock['latency_mean']} / {clock['latency_max']}")
        found[f"{name} skew (ps)"] = clock["skew"]
        found[f"{name} register clock pin slew, worst (ps)"] = clock["slew_max"]

    for row in table_rows(sections["Gated and ungated registers"]):
        name = f"{row['clock']} {row['set']}"
        found[f"{name} registers"] = row["registers"]
        if row["registers"] != "0":
            found[f"{name} latency min / mean / max (ps)"] = (
                f"{row['latency_min']} / {row['latency_mean']} / {row['latency_max']}")
        found[f"{row['clock']} skew across gated and ungated (ps)"] = row["skew_across"]

    pins = table_rows(sections["SRAM clock pins"])
    ahead = [(float(pin["ahead"]), pin["pin"]) for pin in pins if pin["ahead"] != "-"]
    holds = [(float(pin["hold_slack"]), pin["pin"]) for pin in pins if pin["hold_slack"] != "-"]
    slews = [(float(pin["slew"]), pin["pin"]) for pin in pins]
    if ahead:
        values = [value for value, _ in ahead]
        found["SRAM clock ahead of its registers, min / mean / max (ps)"] = (
            f"{min(values):.1f} / {sum(values) / len(values):.1f} / {max(values):.1f}")
        found["SRAM clock pins behind their registers"] = str(sum(value < 0 for value in values))
    if holds:
        found["SRAM input hold slack, worst (ps)"] = f"{min(holds)[0]:.1f}"
    for column, text in (("setup_slack_in", "into"), ("setup_slack_out", "out of")):
        values = [float(pin[column]) for pin in pins if pin.get(column, "-") != "-"]
        if values:
            found[f"SRAM setup slack {text} the macros, worst (ps)"] = f"{min(values):.1f}"
    found["SRAM clock pin slew, worst (ps)"] = f"{max(slews)[0]:.1f}"

    for key, value in (row for row in sections["Inserted cells"]):
        found[key.replace("_", " ")] = value
    for key, value in (row for row in sections["Slack"]):
        found[f"worst {key} slack (ps)"] = value
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="corner reports, one a corner")
    arguments = parser.parse_args()

    corners = []
    columns = []
    sources = set()
    macro_pins = {}
    for path in arguments.reports:
        try:
            corner, source, sections = read_report(path)
            columns.append(figures(path, sections))
        except (OSError, ValueError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        corners.append(corner)
        macro_pins[corner] = {pin["pin"]: pin for pin in table_rows(sections["SRAM clock pins"])}
        sources.add((source.get("database", "?"), source.get("parasitics", "?")))

    names = list(dict.fromkeys(name for column in columns for name in column))
    rows = [["figure", *corners]]
    rows += [[name, *(column.get(name, "-") for column in columns)] for name in names]
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    for database, parasitics in sorted(sources):
        print(f"database {database}, parasitics {parasitics}")
    print()
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)

    # Each SRAM clock pin: setup into and out of the macro at the slow corner, hold at its inputs at
    # the fast one
    if "slow" in macro_pins and "fast" in macro_pins:
        rows = [["SRAM clock pin", "ahead at SS", "setup in at SS", "setup out at SS", "hold in at FF"]]
        for name, slow in macro_pins["slow"].items():
            fast = macro_pins["fast"].get(name)
            if fast is None:
                print(f"error: {name} is in the slow report but not in the fast one", file=sys.stderr)
                return 1
            rows.append([name, slow["ahead"], slow.get("setup_slack_in", "-"), slow.get("setup_slack_out", "-"),
                         fast["hold_slack"]])
        widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
        rule = "  ".join("=" * width for width in widths)
        print()
        print("SRAM clock pins (ps)")
        print()
        print(rule)
        for index, row in enumerate(rows):
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
            if index == 0:
                print(rule)
        print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
