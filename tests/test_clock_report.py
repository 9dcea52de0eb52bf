"""The clock summary tabulates the corner reports and refuses a file that is not one."""
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

REPORT = """Clock tree at the {corner} corner ({process}), functional mode
database   results/6_final.odb
parasitics results/6_final.spef
Arrivals are those of the rising edge, midway between early and late.

Clocks (ps)
clock      registers   latency_min   latency_mean   latency_max     skew     slew_max
clk              100         {low}          310.0         330.0     {skew}         40.0
clk_cfg           10         305.0          306.0         307.0      2.0         20.0

Gated and ungated registers (ps)
clock      set      registers   latency_min   latency_mean   latency_max  skew_across
clk        ungated         60         {low}          305.0         330.0         40.0
clk        gated           40         300.0          318.0         325.0         40.0
clk_cfg    ungated          0             -              -             -            -
clk_cfg    gated           10         305.0          306.0         307.0            -

SRAM clock pins (ps)
pin                    arrival    slew  registers register_mean     ahead hold_slack
u_ram.u_macro/clk        260.0    60.0         20         310.0      50.0       30.0
u_file.u_macro/wclk      320.0    90.0         12         310.0     -10.0       {hold}
u_file.u_macro/rclk      320.0    90.0          0             -         -          -

Inserted cells
hold_buffers 42
clock_tree_buffers 7
unclocked_registers 0
hold_buffer_area_um2 3.1
hold_buffer_area_pct 0.52

Slack (ps)
setup 12.5
hold -3.0
"""


def write_reports(tmp_path):
    paths = []
    for corner, process, low, skew, hold in (("slow", "SS", "290.0", "40.0", "25.0"),
                                             ("fast", "FF", "180.0", "150.0", "-2.5")):
        path = tmp_path / f"clock_{corner}.txt"
        path.write_text(REPORT.format(corner=corner, process=process, low=low, skew=skew, hold=hold))
        paths.append(str(path))
    return paths


def summarize(paths):
    command = [sys.executable, str(ROOT / "scripts" / "clock_report.py"), *paths]
    return subprocess.run(command, capture_output=True, text=True)


def rows(text):
    """Table rows by figure; columns stand two or more spaces apart."""
    found = {}
    for line in text.splitlines():
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) > 1 and not line.startswith("="):
            found[cells[0]] = cells[1:]
    return found


def test_corners_side_by_side(tmp_path):
    result = summarize(write_reports(tmp_path))
    assert result.returncode == 0, result.stderr
    table = rows(result.stdout)
    assert table["figure"] == ["slow", "fast"]
    assert table["clk skew (ps)"] == ["40.0", "150.0"]
    assert table["SRAM clock ahead of its registers, min / mean / max (ps)"] == ["-10.0 / 20.0 / 50.0", "-10.0 / 20.0 / 50.0"]
    assert table["SRAM clock pins behind their registers"] == ["1", "1"]
    assert table["SRAM input hold slack, worst (ps)"] == ["25.0", "-2.5"]
    assert table["hold buffers"] == ["42", "42"]
    assert table["hold buffer area pct"] == ["0.52", "0.52"]
    assert table["clk gated registers"] == ["40", "40"]
    assert table["clk skew across gated and ungated (ps)"] == ["40.0", "40.0"]
    assert table["clk_cfg ungated registers"] == ["0", "0"]
    assert "database results/6_final.odb, parasitics results/6_final.spef" in result.stdout


def test_other_files_are_refused(tmp_path):
    paths = write_reports(tmp_path)
    whole = Path(paths[1]).read_text()
    Path(paths[1]).write_text("Placed summary\ncells 12\n")
    result = summarize(paths)
    assert result.returncode == 1
    assert "not a clock report" in result.stderr

    Path(paths[1]).write_text(whole.split("Inserted cells")[0])
    result = summarize(paths)
    assert result.returncode == 1
    assert "no section Inserted cells, Slack" in result.stderr


def test_report_without_gated_registers_is_refused(tmp_path):
    paths = write_reports(tmp_path)
    whole = Path(paths[0]).read_text()
    start = whole.index("Gated and ungated registers")
    end = whole.index("SRAM clock pins")
    Path(paths[0]).write_text(whole[:start] + whole[end:])
    result = summarize(paths)
    assert result.returncode == 1
    assert "no section Gated and ungated registers" in result.stderr
