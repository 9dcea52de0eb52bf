"""The enable count finds the multiplexer that holds a flop and groups flops by its enable."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

NETLIST = """module levelgen (clk, load, d0, d1);
  input clk;
  input load;
  input d0;
  input d1;
  INVx1_ASAP7_75t_R _1_ (.A(load), .Y(hold));
  DFFHQNx1_ASAP7_75t_R \\u_unit.word[0]$_DFFE_PP_  (.QN(qn0), .CLK(clk), .D(next0));
  INVx1_ASAP7_75t_R _2_ (.A(qn0), .Y(q0));
  AO21x1_ASAP7_75t_R _3_ (.A1(q0), .A2(hold), .B(new0), .Y(next0));
  DFFHQNx1_ASAP7_75t_R \\u_unit.word[1]$_DFFE_PP_  (.QN(qn1), .CLK(clk), .D(next1));
  INVx1_ASAP7_75t_R _4_ (.A(qn1), .Y(q1));
  AO21x1_ASAP7_75t_R _5_ (.A1(q1), .A2(hold), .B(new1), .Y(next1));
  DFFHQNx1_ASAP7_75t_R \\u_other.count$_DFF_P_  (.QN(qn2), .CLK(clk), .D(d1));
endmodule
"""

SAIF = """(SAIFILE
(DURATION 100)
(INSTANCE levelgen_tb
(INSTANCE dut
(NET
(load (T0 75) (T1 25) (TX 0) (TC 4))
)))
"""


def run(*args):
    command = [sys.executable, str(ROOT / "scripts" / "enable_groups.py"), *args]
    return subprocess.run(command, capture_output=True, text=True)


def test_groups_and_share(tmp_path):
    netlist = tmp_path / "levelgen.v"
    netlist.write_text(NETLIST)
    saif = tmp_path / "activity.saif"
    saif.write_text(SAIF)
    result = run(str(netlist), "--saif", str(saif), "--minimum", "2")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert "u_unit 2 2 2 1 1 2 0" in lines
    assert "u_other 1 0 0 0 0 0 0" in lines
    assert "enable_multiplexers 2" in lines
    assert "u_unit 2 0.250 " in lines
    assert "u_unit load 2 u_unit.word[0] 0.250" in lines


def test_missing_inputs_fail(tmp_path):
    result = run(str(tmp_path / "none.v"))
    assert result.returncode == 1
    assert "enable groups: FAIL" in result.stdout
    netlist = tmp_path / "levelgen.v"
    netlist.write_text(NETLIST)
    result = run(str(netlist), "--saif", str(tmp_path / "none.saif"))
    assert result.returncode == 1
    assert "activity" in result.stdout
