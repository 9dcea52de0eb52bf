"""The BIST check fails on failing macros, unknown bits, a time-out and a log without a result."""
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Lines of the testbench's bist and bist_fault runs on the RTL
PASSING = """\
levelgen_tb: test bist, seed 1, period 941 ps, SLOTS 8
cases traffic: 128 batches, 4242 beats, 46553 pairs, 41943 values
FIGURE bist_cycles 5131
BIST_PASS 0001ffff BIST_FAIL 00000000
test bist done at cycle 6236
BENCH PASS
"""
FAULTS = """\
levelgen_tb: test bist_fault, seed 1, period 941 ps, SLOTS 8
levelgen_tb.dut.u_offset_window_3.u_even.u_macro: read-data bit 37 inverted after 5119 reads
levelgen_tb.dut.u_bitmap_window_2.u_sram.u_macro: read-data bit 5 stuck at 1
BIST run 1: expecting macros 00400 to fail
FIGURE bist_cycles 5131
BIST_PASS 0001fbff BIST_FAIL 00000400
BIST run 2: expecting macros 00440 to fail
FIGURE bist_cycles 5131
BIST_PASS 0001fbbf BIST_FAIL 00000440
test bist_fault done at cycle 10578
BENCH PASS
"""


def check(tmp_path, log_text, status="0"):
    log = tmp_path / "sim.log"
    log.write_text(log_text)
    command = [sys.executable, str(ROOT / "scripts" / "bist_check.py"), "--log", str(log)]
    if status is not None:
        (tmp_path / "sim.status").write_text(status + "\n")
        command += ["--status", str(tmp_path / "sim.status")]
    return subprocess.run(command, capture_output=True, text=True)


def failing_lines(output):
    return [line for line in output.splitlines() if ", FAIL" in line and line.startswith("u_")]


def test_passing_log_passes(tmp_path):
    result = check(tmp_path, PASSING)
    assert result.returncode == 0, result.stdout
    assert "u_offset_window_0.u_even: bit 0, PASS" in result.stdout
    assert "u_value_window.u_lane_3: bit 16, PASS" in result.stdout
    assert result.stdout.count(", PASS") == 17
    assert "bist check: PASS, 17 macros in 1 run" in result.stdout


def test_faulty_macros_fail(tmp_path):
    result = check(tmp_path, FAULTS)
    assert result.returncode == 1
    assert failing_lines(result.stdout) == [
        "u_offset_window_3.u_even: bit 6, FAIL (run 2 failed)",
        "u_bitmap_window_2.u_sram: bit 10, FAIL (run 1 failed, run 2 failed)",
    ]
    assert "bist check: FAIL, 2 of 17 macros" in result.stdout


def test_unknown_and_missing_results_fail(tmp_path):
    result = check(tmp_path, PASSING.replace("0001ffff", "0001fxff"))
    assert result.returncode == 1
    assert "bist check: FAIL, line 4: unknown bits in 'BIST_PASS 0001fxff BIST_FAIL 00000000'" in result.stdout

    # A macro in neither register is not a pass
    result = check(tmp_path, PASSING.replace("0001ffff", "0000ffff"))
    assert result.returncode == 1
    assert failing_lines(result.stdout) == ["u_value_window.u_lane_3: bit 16, FAIL (run 1 not reported)"]

    result = check(tmp_path, PASSING.replace("BIST_PASS 0001ffff BIST_FAIL 00000000\n", ""), status="1")
    assert result.returncode == 1
    assert "bist check: FAIL, no BIST_PASS line in" in result.stdout and "exited with 1" in result.stdout


def test_time_out_and_failed_bench_fail(tmp_path):
    result = check(tmp_path, PASSING, status="124")
    assert result.returncode == 1
    assert "bist check: FAIL, the simulation timed out" in result.stdout

    result = check(tmp_path, PASSING.replace("BENCH PASS", "cycle 6230: STATUS 00000000\nBENCH FAIL"), status="1")
    assert result.returncode == 1
    assert result.stdout.count(", PASS") == 17
    assert "bist check: FAIL, the testbench ended with BENCH FAIL, the simulator exited with 1" in result.stdout


def test_fault_run_on_the_rtl_fails(tmp_path):
    command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "-f", "Makefile", "-f", "scripts/checks.mk",
               "bist-check", "BIST_NETLIST=", "BIST_RUN=bist_fault", f"BIST_CHECK_DIR={tmp_path / 'run'}", f"CPUS={os.environ.get('CPUS', '0-3')}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0
    assert failing_lines(result.stdout) == [
        "u_offset_window_3.u_even: bit 6, FAIL (run 2 failed)",
        "u_bitmap_window_2.u_sram: bit 10, FAIL (run 1 failed, run 2 failed)",
    ]
    assert "bist check: FAIL, 2 of 17 macros" in result.stdout
