"""The views listing reads figures back from the timing models and refuses an incomplete or wrong set."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LIBERTY = """/* model of the block at one corner */
library (levelgen_{corner}) {{
  time_unit : "1ps";
  nom_voltage : {voltage};
  nom_temperature : 25.0;
  lu_table_template(template_1) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("7.4,11.5");
  }}
  cell ("levelgen") {{
    pin("clk") {{
      direction : input;
      clock : true;
    }}
    bus("m_level_tdata") {{
      bus_type : m_level_tdata;
      direction : output;
    pin("m_level_tdata[0]") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {{
 values("{early},{early_wide}",\\
 "{early_wide},{early_wide}");
        }}
        cell_fall(template_1) {{
 values("{early},{early_wide}",\\
 "{early_wide},{early_wide}");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
 values("{late},{late_wide}",\\
 "{late_wide},{late_wide}");
        }}
        cell_fall(template_1) {{
 values("{late},{late_wide}",\\
 "{late_wide},{late_wide}");
        }}
      }}
    }}
    }}
    pin("s_ingest_tdata[0]") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {{
 values("150.5,140", "160,150");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {{
 values("-60.25,-50", "-70,-60");
        }}
        fall_constraint(template_1) {{
 values("-55.5,-50", "-70,-60");
        }}
      }}
    }}
  }}
}}
"""

CORNERS = {"slow": ("0.63", 480.0, 510.0), "typical": ("0.70", 330.0, 355.0), "fast": ("0.77", 250.0, 270.0)}


def make_views(folder, corners=CORNERS):
    folder.mkdir()
    for name in ("levelgen.gds", "levelgen.v", "levelgen.def", "levelgen.lef", "levelgen.spef"):
        (folder / name).write_text("view\n")
    (folder / "levelgen.sdc").write_text("create_clock -name clk -period 941 [get_ports clk]\n")
    (folder / "levelgen_bist.sdc").write_text("source [file join [file dirname [info script]] levelgen.sdc]\n")
    (folder / "levelgen_shift.sdc").write_text("create_clock -name clk -period 10000 [get_ports clk]\n")
    for corner, (voltage, early, late) in corners.items():
        (folder / f"levelgen_{corner}.lib").write_text(LIBERTY.format(
            corner=corner, voltage=voltage, early=early, early_wide=early + 40, late=late, late_wide=late + 40))
    return folder


def check(folder, *options):
    command = [sys.executable, str(ROOT / "scripts" / "views_check.py"), str(folder), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_figures_of_each_corner(tmp_path):
    folder = make_views(tmp_path / "views")
    listing = tmp_path / "levelgen_views.txt"
    result = check(folder, "--out", str(listing))
    assert result.returncode == 0, result.stderr
    assert listing.read_text() == result.stdout
    rows = {line.split()[0]: line.split() for line in result.stdout.splitlines() if line.strip()}
    assert rows["levelgen_bist.sdc"][1] == "61"
    assert rows["slow"][1:] == ["levelgen_slow", "0.63", "25.0", "480.0", "510.0", "-55.5", "150.5"]
    assert rows["fast"][1:] == ["levelgen_fast", "0.77", "25.0", "250.0", "270.0", "-55.5", "150.5"]


def test_fast_model_with_the_slow_clock_to_output(tmp_path):
    corners = dict(CORNERS, fast=("0.77", 250.0, 510.0))
    listing = tmp_path / "levelgen_views.txt"
    result = check(make_views(tmp_path / "views", corners), "--out", str(listing))
    assert result.returncode == 1
    assert "fast model's late clock-to-output (510.0 ps) is not below the slow model's (510.0 ps)" in result.stderr
    assert not listing.exists()


def test_missing_and_empty_views(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "levelgen.lef").unlink()
    (folder / "levelgen.spef").write_text("")
    result = check(folder)
    assert result.returncode == 1
    assert "levelgen.lef is missing" in result.stderr
    assert "levelgen.spef is empty" in result.stderr


def test_model_without_the_arc(tmp_path):
    folder = make_views(tmp_path / "views")
    path = folder / "levelgen_typical.lib"
    path.write_text(path.read_text().replace("setup_rising", "removal_rising"))
    result = check(folder)
    assert result.returncode == 1
    assert "s_ingest_tdata[0] has no setup_rising arc from clk" in result.stderr


def test_constraints_sourced_from_the_repository(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "levelgen_bist.sdc").write_text("source constraints/func.sdc\n")
    (folder / "levelgen_shift.sdc").write_text("source [file join [file dirname [info script]] func.sdc]\n")
    result = check(folder)
    assert result.returncode == 1
    assert "sources constraints/func.sdc, which depends on the reader's folder" in result.stderr
    assert "func.sdc, which does not exist" in result.stderr
