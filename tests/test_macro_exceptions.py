"""The macro exception verdict passes only when every mode's report ends on its own PASS line."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SUMMARY = ("{mode}: {verdict}, 0 exceptions at macro pins, {untimed} of 6657 startpoints untimed and 0 mistimed, "
           "25277 of 25311 pairs timed at clk into 2232 input pins of 17 macros (256 more tied off), "
           "allowed untimed: 1 test port")


def report(mode, verdict="PASS", untimed=0, rows=(), summary=True):
    lines = [f"SRAM macro pins in the {mode} mode at the slow corner",
             "database    results/3_place.odb",
             f"constraints constraints/{mode}.sdc",
             "",
             "Path exceptions at macro pins (0)",
             "command                pins  first",
             "",
             f"Startpoints without a path to some macro pin they reach ({len(rows)})",
             "startpoint                                              untimed  first",
             *rows,
             ""]
    if summary:
        lines.append(SUMMARY.format(mode=mode, verdict=verdict, untimed=untimed))
    return "\n".join(lines) + "\n"


def verdict(tmp_path, reports):
    arguments = []
    for mode, text in reports.items():
        path = tmp_path / f"{mode}.txt"
        if text is not None:
            path.write_text(text)
        arguments += ["--mode", f"{mode}={path}"]
    command = [sys.executable, str(ROOT / "scripts" / "macro_exceptions.py"), *arguments,
               "--out", str(tmp_path / "summary.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_both_modes_pass(tmp_path):
    result = verdict(tmp_path, {"func": report("func"), "bist": report("bist")})
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].startswith("func: PASS")
    assert lines[1].startswith("bist: PASS")
    assert lines[2] == "macro exceptions: PASS"
    assert (tmp_path / "summary.txt").read_text() == result.stdout


def test_select_registers_untimed_in_bist(tmp_path):
    rows = ["u_bitmap_window_0.u_sram.bist_select$_DFF_P_        264 of  264  "
            "u_bitmap_window_0.u_sram.u_macro/wd_in[0]"]
    result = verdict(tmp_path, {"func": report("func"), "bist": report("bist", "FAIL", 6452, rows)})
    assert result.returncode == 1
    assert "bist: FAIL, 0 exceptions at macro pins, 6452 of 6657 startpoints untimed" in result.stdout
    assert result.stdout.splitlines()[-1] == "macro exceptions: FAIL in bist"


def test_missing_report_fails(tmp_path):
    result = verdict(tmp_path, {"func": None, "bist": report("bist")})
    assert result.returncode == 1
    assert "func: FAIL, no report" in result.stdout
    assert result.stdout.splitlines()[-1] == "macro exceptions: FAIL in func"


def test_report_without_summary_fails(tmp_path):
    result = verdict(tmp_path, {"func": report("func"), "bist": report("bist", summary=False)})
    assert result.returncode == 1
    assert "bist: FAIL" in result.stdout and "ends without a summary" in result.stdout


def test_empty_or_foreign_report_fails(tmp_path):
    result = verdict(tmp_path, {"func": "", "bist": report("func")})
    assert result.returncode == 1
    assert "func: FAIL" in result.stdout and "not a macro pin report" in result.stdout
    assert "bist: FAIL" in result.stdout and "report of the func mode" in result.stdout
    assert result.stdout.splitlines()[-1] == "macro exceptions: FAIL in func, bist"
