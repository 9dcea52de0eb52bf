"""The IR check fails on a rail over the limit, a missing rail or check, and a report it cannot read."""
import copy
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# A sign-off report with the power and ir checks alone, as a run with only those two writes it
REPORT = {
    "version": "1.6d",
    "name": "levelgen",
    "top": "levelgen",
    "verdict": "PASS",
    "release": False,
    "not_run": ["lock", "placement", "routing", "slack"],
    "figures": {"power_mw": 120.0, "macro_power_mw": 90.0, "ir_drop_pct": 2.5, "ir_drop_mv": 17.5},
    "checks": {
        "power": {
            "status": "pass",
            "seconds": 500.0,
            "items": [{"name": "total", "status": "pass", "text": "120.0 mW on the run test=workload"}],
            "figures": {
                "power_mw": {"value": 120.0, "recorded": True, "scale": None},
                "macro_power_mw": {"value": 90.0, "recorded": False, "scale": None},
            },
            "notes": [],
        },
        "ir": {
            "status": "pass",
            "seconds": 800.0,
            "items": [
                {"name": "drop/VDD", "status": "pass",
                 "text": "2.1000 % (at most 3), 14.7 mV at u_value_window.u_lane_1.u_macro (120.5, 80.25)"},
                {"name": "drop/VSS", "status": "pass",
                 "text": "2.5000 % (at most 3), 17.5 mV at u_value_window.u_lane_1.u_macro (120.5, 79.8)"},
            ],
            "figures": {
                "ir_drop_pct": {"value": 2.5, "recorded": False, "scale": None},
                "ir_drop_mv": {"value": 17.5, "recorded": False, "scale": None},
            },
            "notes": ["static, with ideal supplies"],
        },
    },
}


def check(tmp_path, report, limits="[limits]\nir_drop_pct = 3\n"):
    path = tmp_path / "report.json"
    path.write_text(report if isinstance(report, str) else json.dumps(report))
    (tmp_path / "limits.toml").write_text(limits)
    command = [sys.executable, str(ROOT / "scripts" / "ir_check.py"), "--report", str(path),
               "--limits", str(tmp_path / "limits.toml")]
    return subprocess.run(command, capture_output=True, text=True)


def with_vss(percent, millivolts):
    report = copy.deepcopy(REPORT)
    ir = report["checks"]["ir"]
    ir["items"][1]["text"] = f"{percent:.4f} % (at most 3), {millivolts:.1f} mV at u_macro (1.0, 2.0)"
    ir["figures"]["ir_drop_pct"]["value"] = percent
    ir["figures"]["ir_drop_mv"]["value"] = millivolts
    return report


def test_good_report_passes(tmp_path):
    result = check(tmp_path, REPORT)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines() == [
        "VDD: 14.7 mV, 2.10% of the supply, limit 3%, PASS (worst at u_value_window.u_lane_1.u_macro (120.5, 80.25))",
        "VSS: 17.5 mV, 2.50% of the supply, limit 3%, PASS (worst at u_value_window.u_lane_1.u_macro (120.5, 79.8))",
        "power: 120.0 mW, of which macros 90.0 mW (75.0%)",
        "ir check: PASS, 2 rails within 3%",
    ]


def test_rail_over_the_limit_fails(tmp_path):
    result = check(tmp_path, with_vss(3.0012, 21.0))
    assert result.returncode == 1
    assert "VDD: 14.7 mV, 2.10% of the supply, limit 3%, PASS" in result.stdout
    assert "VSS: 21.0 mV, 3.00% of the supply, limit 3%, FAIL" in result.stdout
    assert "ir check: FAIL, VSS over 3%" in result.stdout

    # The limit comes from the limits file, not from the report's own text
    result = check(tmp_path, REPORT, limits="[limits]\nir_drop_pct = 2\n")
    assert result.returncode == 1
    assert "ir check: FAIL, VDD and VSS over 2%" in result.stdout


def test_missing_rail_fails(tmp_path):
    report = copy.deepcopy(REPORT)
    del report["checks"]["ir"]["items"][1]
    result = check(tmp_path, report)
    assert result.returncode == 1
    assert result.stdout == "ir check: FAIL, no drop in the ir check for VSS\n"


def test_missing_or_unrun_check_fails(tmp_path):
    report = copy.deepcopy(REPORT)
    del report["checks"]["ir"]
    result = check(tmp_path, report)
    assert result.returncode == 1
    assert result.stdout == "ir check: FAIL, the report has no ir check\n"

    report["not_run"].append("ir")
    result = check(tmp_path, report)
    assert result.returncode == 1
    assert result.stdout == "ir check: FAIL, the ir check was not run\n"

    report = copy.deepcopy(REPORT)
    report["checks"]["ir"]["status"] = "error"
    result = check(tmp_path, report)
    assert result.returncode == 1
    assert result.stdout == "ir check: FAIL, the ir check ended with 'error'\n"


def test_unreadable_input_fails(tmp_path):
    report = copy.deepcopy(REPORT)
    report["checks"]["ir"]["items"][0]["text"] = "n/a % (at most 3), 14.7 mV at u_macro (1.0, 2.0)"
    result = check(tmp_path, report)
    assert result.returncode == 1
    assert result.stdout == "ir check: FAIL, item drop/VDD: 'n/a' is not a number\n"

    report["checks"]["ir"]["items"][0]["text"] = "2.1 percent, 14.7 mV"
    result = check(tmp_path, report)
    assert result.returncode == 1
    assert result.stdout == "ir check: FAIL, item drop/VDD: unparsed text '2.1 percent, 14.7 mV'\n"

    report = copy.deepcopy(REPORT)
    report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = None
    result = check(tmp_path, report)
    assert result.returncode == 1
    assert result.stdout == "ir check: FAIL, ir check figure ir_drop_pct: None is not a number\n"

    # A worst-rail figure above every item means an item was misread
    report = copy.deepcopy(REPORT)
    report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 4.2
    result = check(tmp_path, report)
    assert result.returncode == 1
    assert "disagree with the worst rail" in result.stdout

    report = copy.deepcopy(REPORT)
    report["checks"]["power"]["figures"]["power_mw"]["value"] = "high"
    result = check(tmp_path, report)
    assert result.returncode == 1
    assert result.stdout == "ir check: FAIL, power check figure power_mw: 'high' is not a number\n"

    result = check(tmp_path, '{"checks": {"ir": ')
    assert result.returncode == 1
    assert result.stdout.startswith("ir check: FAIL,") and "not JSON" in result.stdout

    result = check(tmp_path, REPORT, limits="[limits]\ncells = 5\n")
    assert result.returncode == 1
    assert "no number for [limits] ir_drop_pct" in result.stdout

    command = [sys.executable, str(ROOT / "scripts" / "ir_check.py"), "--report", str(tmp_path / "absent.json")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout == f"ir check: FAIL, {tmp_path / 'absent.json'}: missing\n"


def test_make_target_fails_on_a_bad_report(tmp_path):
    report = tmp_path / "report.json"
    report.write_text(json.dumps(with_vss(4.6, 32.2)))
    command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "ir-check", f"IR_REPORT={report}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "ir check: FAIL, VSS over 3%" in result.stdout
