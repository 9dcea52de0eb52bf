#!/usr/bin/env python3
"""Steady window of the testbench's workload run, and the checks of the netlist runs that measure it."""
import argparse
import re
import sys
from pathlib import Path

SCOPE = "levelgen_tb"
SIGNALS = ("clk", "cycle", "s_ingest_tvalid", "s_ingest_tready", "m_level_tvalid", "m_level_tready",
           "m_level_tlast", "m_value_tvalid", "m_value_tready", "m_value_tlast")
UNITS = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1, "fs": 10 ** -3}


class InputError(Exception):
    pass


def read_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path}: missing")
    return path.read_text(errors="replace")


# Bench log

def read_log(path, status=None):
    """Measured cycles and the final cycle of a workload run that passed."""
    text = read_file(path, "log")
    if status is not None:
        code = read_file(status, "status").strip()
        if code == "124":
            raise InputError(f"{path}: the simulation timed out")
        if code != "0":
            raise InputError(f"{path}: the simulator exited with {code}")
    if "levelgen_tb: test workload," not in text:
        raise InputError(f"{path}: not a workload run")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        raise InputError(f"{path}: the testbench did not pass")
    measured = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    done = re.search(r"^test workload done at cycle (\d+)$", text, re.M)
    if not measured or not done:
        raise InputError(f"{path}: no FIGURE cycles or final cycle")
    return int(measured.group(1)), int(done.group(1))


# Dump

def read_header(handle):
    """Identifiers of the bench's own signals, and the dump's time unit in ps."""
    scopes = []
    codes = {}
    header = ""
    for line in handle:
        header += line
        if "$enddefinitions" in line:
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and scopes == [SCOPE] and words[4] in SIGNALS:
            codes.setdefault(words[3], []).append(words[4])
    else:
        raise InputError("the dump has no $enddefinitions")
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not match or match.group(2) not in UNITS:
        raise InputError("the dump has no time scale")
    unit = int(match.group(1)) * UNITS[match.group(2)]
    found = {name for names in codes.values() for name in names}
    missing = [name for name in SIGNALS if name not in found]
    if missing:
        raise InputError(f"the dump has no {', '.join(missing)} in {SCOPE}")
    return codes, unit


def value_of(text):
    if any(bit not in "01" for bit in text):
        return None
    return int(text, 2)


def handshakes(path):
    """(time, cycle) of each rising clock edge where an ingest beat or a level or value tlast is taken."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"dump {path}: missing")
    with open(path, errors="replace") as handle:
        codes, unit = read_header(handle)
        now = {name: None for name in SIGNALS}
        pending = {}
        time = 0
        events = {"ingest": [], "level": [], "value": []}

        def settle():
            if pending.get("clk") == 1 and now["clk"] == 0:
                edge = (time, now["cycle"])
                if now["s_ingest_tvalid"] == 1 and now["s_ingest_tready"] == 1:
                    events["ingest"].append(edge)
                for stream in ("level", "value"):
                    if all(now[f"m_{stream}_{name}"] == 1 for name in ("tvalid", "tready", "tlast")):
                        events[stream].append(edge)
            now.update(pending)
            pending.clear()

        for line in handle:
            head = line[:1]
            if head == "#":
                settle()
                time = int(line[1:])
            elif head and head in "01xXzZ":
                names = codes.get(line[1:].strip())
                if names:
                    for name in names:
                        pending[name] = value_of(head)
            elif head in "bB":
                bits, _, code = line[1:].partition(" ")
                names = codes.get(code.strip())
                if names:
                    for name in names:
                        pending[name] = value_of(bits)
        settle()
    for stream, edges in events.items():
        if not edges:
            raise InputError(f"dump {path}: no {stream} handshake")
        if any(cycle is None for _, cycle in edges):
            raise InputError(f"dump {path}: the bench's cycle count is unknown at a {stream} handshake")
    return events, unit


def window(arguments):
    measured, done = read_log(arguments.log, arguments.status)
    events, unit = handshakes(arguments.vcd)
    start_time, start = events["ingest"][0]
    level_time, level_end = events["level"][-1]
    value_time, value_end = events["value"][-1]
    end_time, end = max((level_time, level_end), (value_time, value_end))

    # The bench measures from the first header beat to the last level tlast.
    if level_end - start != measured:
        raise InputError(f"the dump gives {level_end - start} cycles from the first beat to the last level tlast, "
                         f"the log {measured}")
    lines = [
        f"start_cycle {start}",
        f"end_cycle {end}",
        f"cycles {end - start}",
        f"measured_cycles {measured}",
        f"run_cycles {done}",
        f"start_ps {round(start_time * unit)}",
        f"end_ps {round(end_time * unit)}",
        f"start_time {start_time}",
        f"end_time {end_time}",
    ]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"workload window: cycles {start} to {end} ({end - start} cycles), "
          f"{round(start_time * unit)} to {round(end_time * unit)} ps")


# Netlist runs

def read_window(path):
    found = {}
    for line in read_file(path, "window").splitlines():
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path}: unparsed line {line!r}")
        found[words[0]] = float(words[1])
    needed = ("start_cycle", "end_cycle", "measured_cycles", "run_cycles", "start_time", "end_time")
    missing = [key for key in needed if key not in found]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return found


def saif_duration(path):
    text = read_file(path, "activity file")
    if not text.startswith("(SAIFILE"):
        raise InputError(f"{path}: not a SAIF file")
    match = re.search(r"\(DURATION\s+(\d+)\)", text[:4096])
    if not match:
        raise InputError(f"{path}: no DURATION")
    if "(INSTANCE" not in text:
        raise InputError(f"{path}: no instances")
    return int(match.group(1))


def check(arguments):
    limits = read_window(arguments.window)
    measured, done = read_log(arguments.log, arguments.status)
    if (measured, done) != (limits["measured_cycles"], limits["run_cycles"]):
        raise InputError(f"the netlist run measured {measured} cycles and ended at cycle {done}, the RTL run "
                         f"{limits['measured_cycles']:.0f} and {limits['run_cycles']:.0f}")
    # The activity run stops at the window's end, before the bench's verdict.
    if arguments.saif_status and read_file(arguments.saif_status, "status").strip() == "124":
        raise InputError(f"{arguments.saif}: the activity run timed out")
    duration = saif_duration(arguments.saif)
    expected = limits["end_time"] - limits["start_time"]
    if duration != expected:
        raise InputError(f"{arguments.saif}: lasts {duration}, the window {expected:.0f}")
    print(f"workload activity: netlist run passed, {measured} cycles measured as on the RTL, "
          f"activity over cycles {limits['start_cycle']:.0f} to {limits['end_cycle']:.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("window", help="window from a dump and log of the workload run")
    find.add_argument("--vcd", required=True)
    find.add_argument("--log", required=True)
    find.add_argument("--status")
    find.add_argument("--out", required=True)
    netlist = commands.add_parser("check", help="a netlist run and its activity file against the window")
    netlist.add_argument("--window", required=True)
    netlist.add_argument("--log", required=True)
    netlist.add_argument("--status")
    netlist.add_argument("--saif", required=True)
    netlist.add_argument("--saif-status")
    arguments = parser.parse_args()

    try:
        (window if arguments.command == "window" else check)(arguments)
    except InputError as error:
        print(f"workload window: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
