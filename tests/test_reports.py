"""The routed block's reports run on a small block and refuse missing inputs and sections."""
import copy
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# One flop between an ingest input and a level output
NETLIST = """\
module levelgen (clk, s_ingest_tdata, m_level_tdata);
  input clk;
  input [0:0] s_ingest_tdata;
  output [0:0] m_level_tdata;
  wire data;
  wire state;
  BUFx2_ASAP7_75t_R input1 (.A(s_ingest_tdata[0]), .Y(data));
  DFFHQNx1_ASAP7_75t_R stage (.CLK(clk), .D(data), .QN(state));
  BUFx2_ASAP7_75t_R output1 (.A(state), .Y(m_level_tdata[0]));
endmodule
"""

DATABASE = """\
read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog {netlist}
link_design levelgen
write_db {database}
"""

SDC = """\
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 300 [get_ports s_ingest_tdata*]
set_input_delay -clock clk -min 0 [get_ports s_ingest_tdata*]
set_output_delay -clock clk -max 200 [get_ports m_level_tdata*]
set_output_delay -clock clk -min 0 [get_ports m_level_tdata*]
"""

SPEF_HEADER = """\
*SPEF "IEEE 1481-1998"
*DESIGN "levelgen"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
clk I
s_ingest_tdata[0] I
m_level_tdata[0] O
"""

# Net, driver and load, each as a port (P) or an instance pin (I)
SPEF_NETS = [
    ("clk", "*P clk I", "*I stage:CLK I"),
    ("s_ingest_tdata[0]", "*P s_ingest_tdata[0] I", "*I input1:A I"),
    ("data", "*I input1:Y O", "*I stage:D I"),
    ("state", "*I stage:QN O", "*I output1:A I"),
    ("m_level_tdata[0]", "*I output1:Y O", "*P m_level_tdata[0] O"),
]

SAIF = """\
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(PROGRAM_NAME "test")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 100000)
(INSTANCE levelgen_tb
(INSTANCE dut
(NET
(clk (T0 50000) (T1 50000) (TX 0) (TC 200))
(s_ingest_tdata\\[0\\] (T0 60000) (T1 40000) (TX 0) (TC 30))
(data (T0 60000) (T1 40000) (TX 0) (TC 30))
(state (T0 40000) (T1 50000) (TX 10000) (TC 28))
(m_level_tdata\\[0\\] (T0 50000) (T1 40000) (TX 10000) (TC 28))
)
)
)
)
"""


def spef(leave_out=()):
    text = SPEF_HEADER
    for net, driver, load in SPEF_NETS:
        if net in leave_out:
            continue
        ends = [word.split()[1] for word in (driver, load)]
        text += (f"\n*D_NET {net} 0.5\n*CONN\n{driver}\n{load}\n*CAP\n1 {ends[0]} 0.25\n2 {ends[1]} 0.25\n"
                 f"*RES\n1 {ends[0]} {ends[1]} 0.01\n*END\n")
    return text


def layout_command():
    """The layout tool's command line, as the build runs it on one thread."""
    command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "-f", "tools/tools.mk",
               "--eval", "layout-command: ; @echo $(LAYOUT)", "layout-command", "THREADS=1"]
    return subprocess.run(command, capture_output=True, text=True, check=True).stdout.split()


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    folder = tmp_path_factory.mktemp("block")
    (folder / "levelgen.v").write_text(NETLIST)
    (folder / "database.tcl").write_text(DATABASE.format(platform=PLATFORM, netlist=folder / "levelgen.v",
                                                         database=folder / "levelgen.odb"))
    result = subprocess.run(layout_command() + [str(folder / "database.tcl")], capture_output=True, text=True,
                            timeout=120)
    assert result.returncode == 0 and (folder / "levelgen.odb").is_file(), result.stdout + result.stderr
    (folder / "levelgen.sdc").write_text(SDC)
    (folder / "levelgen.spef").write_text(spef())
    (folder / "activity.saif").write_text(SAIF)
    (folder / "window.txt").write_text("start_cycle 10\nend_cycle 110\ncycles 100\n")
    return folder


def run_script(script, block, out, **changes):
    settings = {"TIMING_CORNER": "typical", "TIMING_MODE": "func", "ODB": block / "levelgen.odb",
                "SPEF": block / "levelgen.spef", "SDC": block / "levelgen.sdc", "SAIF": block / "activity.saif",
                "SAIF_SCOPE": "levelgen_tb/dut", "WINDOW": block / "window.txt", "REPORT": out,
                "PLATFORM_DIR": PLATFORM}
    settings.update(changes)
    environment = dict(os.environ, **{key: str(value) for key, value in settings.items()})
    return subprocess.run(layout_command() + [f"flow/{script}"], cwd=ROOT, env=environment, capture_output=True,
                          text=True, timeout=300)


# Timing

def test_timing_report_of_a_small_block(block, tmp_path):
    report = tmp_path / "timing_func_typical.txt"
    result = run_script("timing_report.tcl", block, report)
    assert result.returncode == 0, result.stdout[-2000:]
    text = report.read_text()
    assert re.search(r"^ingest\s+input\s+1 clk\s+300\.0\s+0\.0\s", text, re.M)
    assert re.search(r"^level\s+output\s+1 clk\s+200\.0\s+0\.0\s", text, re.M)
    assert "Port paths, the worst of each group and direction" in text

    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "timing_summary.py"), str(report)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert re.search(r"^func\s+typical \(TT\)\s+\d", result.stdout, re.M)


def test_timing_report_refuses_missing_parasitics_and_database(block, tmp_path):
    partial = tmp_path / "partial.spef"
    partial.write_text(spef(leave_out=("state",)))
    report = tmp_path / "timing.txt"
    result = run_script("timing_report.tcl", block, report, SPEF=partial)
    assert result.returncode != 0
    assert "leaves 1 loaded nets without parasitics" in result.stdout + result.stderr
    assert not report.exists()

    result = run_script("timing_report.tcl", block, report, ODB=tmp_path / "absent.odb")
    assert result.returncode != 0
    assert f"ODB {tmp_path / 'absent.odb'} cannot be read" in result.stdout + result.stderr
    assert not report.exists()


# Power

def test_power_report_of_a_small_block(block, tmp_path):
    report = tmp_path / "power.txt"
    result = run_script("power_report.tcl", block, report)
    assert result.returncode == 0, result.stdout[-2000:]
    text = report.read_text()
    assert "window      cycles 10 to 110 of the run, 100 cycles of clk at 1000 ps" in text
    rows = {line.split()[0]: line.split()[1:] for line in text.split("Groups (mW)\n")[1].split("\n\n")[0].splitlines()}
    assert set(rows) >= {"registers", "logic", "clock_network", "macros", "total"}
    assert float(rows["registers"][3]) > 0


def test_power_report_refuses_missing_activity(block, tmp_path):
    saif = tmp_path / "activity.saif"
    saif.write_text(SAIF.replace("(state (T0 40000) (T1 50000) (TX 10000) (TC 28))\n", ""))
    report = tmp_path / "power.txt"
    result = run_script("power_report.tcl", block, report, SAIF=saif)
    assert result.returncode != 0
    assert "has no entry for 1 nets, such as state" in result.stdout + result.stderr
    assert not report.exists()

    saif.write_text(SAIF.replace("(DURATION 100000)\n", ""))
    result = run_script("power_report.tcl", block, report, SAIF=saif)
    assert result.returncode != 0
    assert "has no DURATION" in result.stdout + result.stderr


# Timing summary

def test_summary_refuses_a_report_without_its_sections(tmp_path):
    report = tmp_path / "timing_func_slow.txt"
    report.write_text("Timing of the func mode at the slow corner (SS)\n\nSummary (ps)\n"
                      "check  worst_slack total_negative  violating\nsetup 12.0 0.00 0\nhold 3.0 0.00 0\n\n"
                      "Setup paths, the worst 5 of each path group\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "timing_summary.py"), str(report)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no section Path groups, Port budgets, Hold paths, Port paths" in result.stderr

    report.write_text("Clock tree at the slow corner (SS)\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "timing_summary.py"), str(report)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "not a timing report" in result.stderr


# IR drop

REPORT = {
    "verdict": "PASS",
    "not_run": [],
    "checks": {
        "power": {
            "status": "pass",
            "items": [{"name": "total", "status": "pass", "text": "120.0 mW on the run test=workload"}],
            "figures": {"power_mw": {"value": 120.0}, "macro_power_mw": {"value": 90.0}},
        },
        "ir": {
            "status": "pass",
            "items": [
                {"name": "drop/VDD", "status": "pass",
                 "text": "2.1000 % (at most 3), 14.7 mV at u_value_window.u_lane_1.u_macro (120.5, 80.25)"},
                {"name": "drop/VSS", "status": "pass",
                 "text": "2.5000 % (at most 3), 17.5 mV at u_value_window.u_lane_1.u_macro (120.5, 79.8)"},
            ],
            "figures": {"ir_drop_pct": {"value": 2.5}, "ir_drop_mv": {"value": 17.5}},
            "notes": ["static, with ideal supplies"],
        },
    },
}
LIMITS = "[limits]\nir_drop_pct = 3\n\n[power.macro_mw]\nfakeram_256x64 = 4.0\nfakeregfile_128x64 = 5.0\n"
MACROS = """\
 fakeram_256x64 \\u_offset_window_0.u_even.u_macro  (.rd_out({_1_,
 fakeregfile_128x64 \\u_value_window.u_lane_1.u_macro  (.rdata_out({_2_,
 BUFx2_ASAP7_75t_R input1 (.A(a),
"""


def ir_report(tmp_path, report=REPORT, limits=LIMITS, netlist=MACROS):
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "limits.toml").write_text(limits)
    if netlist is not None:
        (tmp_path / "levelgen.v").write_text(netlist)
    command = [sys.executable, str(ROOT / "scripts" / "ir_report.py"), "--report", str(tmp_path / "report.json"),
               "--limits", str(tmp_path / "limits.toml"), "--netlist", str(tmp_path / "levelgen.v")]
    return subprocess.run(command, capture_output=True, text=True)


def test_ir_report_lists_rails_and_macros(tmp_path):
    result = ir_report(tmp_path)
    assert result.returncode == 0, result.stderr
    assert re.search(r"^VSS\s+17\.5\s+2\.50 PASS\s+u_value_window\.u_lane_1\.u_macro \(120\.5, 79\.8\)$",
                     result.stdout, re.M)
    assert re.search(r"^u_offset_window_0\.u_even\.u_macro\s+fakeram_256x64\s+4\.0$", result.stdout, re.M)
    assert "90.0 mW, their Liberty power at the workload's activity and the full-rate figures below (9.0 mW)" \
        in result.stdout


def test_ir_report_refuses_missing_inputs(tmp_path):
    result = ir_report(tmp_path, limits="[limits]\nir_drop_pct = 3\n")
    assert result.returncode == 1
    assert "no [power.macro_mw]" in result.stderr

    report = copy.deepcopy(REPORT)
    del report["checks"]["power"]
    result = ir_report(tmp_path, report=report)
    assert result.returncode == 1
    assert "the report has no power check" in result.stderr

    report = copy.deepcopy(REPORT)
    report["checks"]["ir"]["items"][0]["text"] = "2.1 % of the supply"
    result = ir_report(tmp_path, report=report)
    assert result.returncode == 1
    assert "item drop/VDD: unparsed text" in result.stderr

    (tmp_path / "levelgen.v").unlink()
    result = ir_report(tmp_path, netlist=None)
    assert result.returncode == 1
    assert f"{tmp_path / 'levelgen.v'}: missing" in result.stderr


# Workload window

SIGNALS = ["clk", "cycle", "s_ingest_tvalid", "s_ingest_tready", "m_level_tvalid", "m_level_tready",
           "m_level_tlast", "m_value_tvalid", "m_value_tready", "m_value_tlast"]
LOG = """\
levelgen_tb: test workload, seed 1, period 10 ps, SLOTS 8
FIGURE cycles {measured}
test workload done at cycle 40
BENCH PASS
"""


def dump(path, beats=(3, 4, 5), level_last=20, value_last=22, signals=SIGNALS):
    """A dump of the bench's signals: a rising edge every 10 ps from 5 ps, handshakes at the given cycles."""
    codes = {name: chr(ord("A") + index) for index, name in enumerate(signals)}
    lines = ["$timescale 1 ps $end", "$scope module levelgen_tb $end"]
    lines += [f"$var {'integer 32' if name == 'cycle' else 'reg 1'} {codes[name]} {name} $end" for name in signals]
    lines += ["$scope module dut $end", f"$var wire 1 {codes['clk']} clk $end", "$upscope $end", "$upscope $end",
              "$enddefinitions $end", "#0", "$dumpvars"]
    ready = ["s_ingest_tready", "m_level_tready", "m_value_tready"]
    lines += [f"{'1' if name in ready else '0'}{code}" for name, code in codes.items() if name != "cycle"]
    lines += [f"b0 {codes['cycle']}", "$end"] if "cycle" in codes else ["$end"]
    high = {"s_ingest_tvalid": set(beats), "m_level_tvalid": {level_last}, "m_level_tlast": {level_last},
            "m_value_tvalid": {value_last}, "m_value_tlast": {value_last}}
    for cycle in range(40):
        lines.append(f"#{5 + 10 * cycle}")
        lines.append(f"1{codes['clk']}")
        if "cycle" in codes:
            lines.append(f"b{cycle + 1:b} {codes['cycle']}")
        for name, cycles in high.items():
            if name in codes and (cycle + 1 in cycles) != (cycle in cycles):
                lines.append(f"{'1' if cycle + 1 in cycles else '0'}{codes[name]}")
        lines.append(f"#{10 + 10 * cycle}")
        lines.append(f"0{codes['clk']}")
    path.write_text("\n".join(lines) + "\n")


def window(tmp_path, measured=17, **options):
    dump(tmp_path / "rtl.vcd", **options)
    (tmp_path / "rtl.log").write_text(LOG.format(measured=measured))
    command = [sys.executable, str(ROOT / "scripts" / "workload_window.py"), "window", "--vcd",
               str(tmp_path / "rtl.vcd"), "--log", str(tmp_path / "rtl.log"), "--out", str(tmp_path / "window.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_window_from_first_beat_to_last_output(tmp_path):
    result = window(tmp_path)
    assert result.returncode == 0, result.stdout
    found = dict(line.split() for line in (tmp_path / "window.txt").read_text().splitlines())
    assert (found["start_cycle"], found["end_cycle"], found["cycles"]) == ("3", "22", "19")
    assert (found["start_time"], found["end_time"]) == ("35", "225")


def test_window_refuses_a_dump_that_disagrees_or_lacks_signals(tmp_path):
    result = window(tmp_path, measured=16)
    assert result.returncode == 1
    assert "the dump gives 17 cycles from the first beat to the last level tlast, the log 16" in result.stdout

    result = window(tmp_path, signals=[name for name in SIGNALS if name != "m_value_tlast"])
    assert result.returncode == 1
    assert "the dump has no m_value_tlast in levelgen_tb" in result.stdout


def test_netlist_runs_are_held_to_the_window(tmp_path):
    assert window(tmp_path).returncode == 0
    (tmp_path / "sim.log").write_text(LOG.format(measured=17))
    (tmp_path / "sim.status").write_text("0\n")
    (tmp_path / "activity.status").write_text("1\n")
    saif = tmp_path / "window.saif"
    saif.write_text(SAIF.replace("(DURATION 100000)", "(DURATION 190)"))
    command = [sys.executable, str(ROOT / "scripts" / "workload_window.py"), "check", "--window",
               str(tmp_path / "window.txt"), "--log", str(tmp_path / "sim.log"), "--status",
               str(tmp_path / "sim.status"), "--saif", str(saif), "--saif-status", str(tmp_path / "activity.status")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout

    saif.write_text(SAIF)
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "lasts 100000, the window 190" in result.stdout

    (tmp_path / "activity.status").write_text("124\n")
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "the activity run timed out" in result.stdout

    (tmp_path / "sim.log").write_text(LOG.format(measured=18))
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "the netlist run measured 18 cycles and ended at cycle 40, the RTL run 17 and 40" in result.stdout


# BIST cycle count

def test_bist_result_carries_the_cycle_count(tmp_path):
    log = tmp_path / "sim.log"
    log.write_text("FIGURE bist_cycles 5131\nBIST_PASS 0001ffff BIST_FAIL 00000000\nBENCH PASS\n")
    command = [sys.executable, str(ROOT / "scripts" / "bist_check.py"), "--log", str(log)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "run 1: 5131 BIST cycles" in result.stdout
    assert "bist check: PASS, 17 macros in 1 run, 5131 cycles" in result.stdout

    log.write_text("BIST_PASS 0001ffff BIST_FAIL 00000000\nBENCH PASS\n")
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "bist check: FAIL, no cycle count for run 1" in result.stdout
