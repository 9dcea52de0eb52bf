#!/usr/bin/env python3
"""Holds the static IR drop of each rail to the specification's limit, from a sign-off report."""
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAILS = ("VDD", "VSS")
# Item text of the ir check, for example '4.0987 % (at most 3), 28.7 mV at u_lane_3.u_macro (341.356, 70.944)'
DROP = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (.+)$")


class InputError(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise InputError(f"{what}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{what}: {text!r} is not a number")
    return value


def read_limit(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: not TOML ({error})") from None
    value = limits.get("limits", {}).get("ir_drop_pct")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{path}: no number for [limits] ir_drop_pct")
    return float(value)


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: not JSON ({error})") from None
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise InputError(f"{path}: no checks")
    return report


def figure(check, name, where):
    entry = check.get("figures", {}).get(name)
    if not isinstance(entry, dict) or "value" not in entry:
        raise InputError(f"{where}: no figure {name}")
    return number(entry["value"], f"{where} figure {name}")


# Drop of every rail

def read_drops(report):
    checks = report["checks"]
    if "ir" in report.get("not_run", []):
        raise InputError("the ir check was not run")
    check = checks.get("ir")
    if not isinstance(check, dict):
        raise InputError("the report has no ir check")
    status = check.get("status")
    if status not in ("pass", "fail"):
        raise InputError(f"the ir check ended with {status!r}")

    items = check.get("items")
    if not isinstance(items, list) or not all(isinstance(item, dict) for item in items):
        raise InputError("the ir check has no list of items")
    drops = {}
    for item in items:
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        if rail in drops:
            raise InputError(f"item {name} appears twice")
        text = item.get("text")
        match = DROP.match(text) if isinstance(text, str) else None
        if not match:
            raise InputError(f"item {name}: unparsed text {text!r}")
        percent = number(match.group(1), f"item {name}")
        millivolts = number(match.group(2), f"item {name}")
        drops[rail] = (percent, millivolts, match.group(3))

    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise InputError(f"no drop in the ir check for {', '.join(missing)}")

    # The check's figures hold the worst rail, so a misread item shows up here
    worst_percent = figure(check, "ir_drop_pct", "ir check")
    worst_millivolts = figure(check, "ir_drop_mv", "ir check")
    percent = max(drop[0] for drop in drops.values())
    millivolts = max(drop[1] for drop in drops.values())
    if abs(worst_percent - percent) > 1e-4 or abs(worst_millivolts - millivolts) > 0.05 + 1e-9:
        raise InputError(f"the figures ({worst_percent:.4f} %, {worst_millivolts:.1f} mV) "
                         f"disagree with the worst rail ({percent:.4f} %, {millivolts:.1f} mV)")
    return drops


# Total power and the macros' part

def power_line(report):
    check = report["checks"].get("power")
    if not isinstance(check, dict):
        return "power: not in the report"
    if check.get("status") not in ("pass", "fail"):
        return f"power: the check ended with {check.get('status')!r}"
    total = figure(check, "power_mw", "power check")
    line = f"power: {total:.1f} mW"
    if "macro_power_mw" in check.get("figures", {}):
        macros = figure(check, "macro_power_mw", "power check")
        share = 100 * macros / total if total > 0 else 0.0
        line += f", of which macros {macros:.1f} mW ({share:.1f}%)"
    if check["status"] == "fail":
        line += ", power check failed"
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the ir check")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "levelgen.limits.toml"),
                        help="limits file with [limits] ir_drop_pct")
    arguments = parser.parse_args()

    try:
        limit = read_limit(arguments.limits)
        report = read_report(arguments.report)
        drops = read_drops(report)
        power = power_line(report)
    except InputError as error:
        print(f"ir check: FAIL, {error}")
        return 1

    failing = []
    for rail in list(RAILS) + sorted(set(drops) - set(RAILS)):
        percent, millivolts, place = drops[rail]
        verdict = "PASS" if percent <= limit else "FAIL"
        if verdict == "FAIL":
            failing.append(rail)
        print(f"{rail}: {millivolts:.1f} mV, {percent:.2f}% of the supply, limit {limit:g}%, {verdict} (worst at {place})")
    print(power)

    if failing:
        print(f"ir check: FAIL, {' and '.join(failing)} over {limit:g}%")
        return 1
    print(f"ir check: PASS, {len(drops)} rails within {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
