#!/usr/bin/env python3
"""Static IR drop of each rail and the power behind it, from a sign-off report, the limits and the netlist."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

# The check's own reading of the report, without leaving compiled files beside it
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_check import RAILS, ROOT, InputError, figure, read_drops, read_limit, read_report  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")


def macro_power(path):
    """Full-rate power of each macro master, in mW, from the limits file."""
    limits = tomllib.loads(Path(path).read_text())
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise InputError(f"{path}: no [power.macro_mw]")
    for master, value in table.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path}: [power.macro_mw] {master} is not a number")
    return {master: float(value) for master, value in table.items()}


def macro_instances(path, masters):
    """(instance, master) of every instance of those masters in a netlist."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    found = []
    with open(path, errors="replace") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) in masters:
                found.append((match.group(2), match.group(1)))
    if not found:
        raise InputError(f"{path}: no instance of {', '.join(sorted(masters))}")
    return sorted(found)


def power_check(report):
    check = report["checks"].get("power")
    if not isinstance(check, dict):
        raise InputError("the report has no power check")
    if check.get("status") not in ("pass", "fail"):
        raise InputError(f"the power check ended with {check.get('status')!r}")
    total = figure(check, "power_mw", "power check")
    macros = figure(check, "macro_power_mw", "power check")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", []) if isinstance(item, dict)}
    return total, macros, items.get("total", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the power and ir checks")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "levelgen.limits.toml"),
                        help="limits file with [limits] ir_drop_pct and [power.macro_mw]")
    parser.add_argument("--netlist", required=True, help="netlist of the routed block")
    arguments = parser.parse_args()

    try:
        limit = read_limit(arguments.limits)
        full_rate = macro_power(arguments.limits)
        report = read_report(arguments.report)
        drops = read_drops(report)
        total, macros, total_text = power_check(report)
        instances = macro_instances(arguments.netlist, full_rate)
    except InputError as error:
        print(f"ir report: FAIL, {error}", file=sys.stderr)
        return 1

    notes = report["checks"]["ir"].get("notes", [])
    print("Static IR drop of the routed block")
    print(f"report      {arguments.report}, verdict {report.get('verdict')}")
    print(f"limits      {arguments.limits}, at most {limit:g}% of the supply on each rail")
    print(f"netlist     {arguments.netlist}")
    for note in notes:
        print(f"note        {note}")
    print()

    print("Rails")
    print(f"{'rail':<5} {'drop_mv':>8} {'drop_pct':>9} {'verdict':<8} worst_point")
    for rail in list(RAILS) + sorted(set(drops) - set(RAILS)):
        percent, millivolts, place = drops[rail]
        verdict = "PASS" if percent <= limit else "FAIL"
        print(f"{rail:<5} {millivolts:8.1f} {percent:9.2f} {verdict:<8} {place}")
    print()

    rated = sum(full_rate[master] for _, master in instances)
    print("Power of the analysis")
    print(f"total       {total_text or f'{total:.1f} mW'}")
    print(f"macros      {macros:.1f} mW, their Liberty power at the workload's activity and the full-rate "
          f"figures below ({rated:.1f} mW)")
    print()

    print("Macros, full-rate power from the limits (mW)")
    print(f"{'instance':<34} {'master':<20} {'power':>6}")
    for name, master in instances:
        print(f"{name:<34} {master:<20} {full_rate[master]:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
