"""The layout check fails on a wrong pin order, a moved outline, a full floorplan, a missing input and a line it cannot
read."""
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run_check(def_file, pins, floorplan=CASES / "swapped_pins.def", config=CASES / "small_config.mk", pending=None):
    command = [
        sys.executable, str(ROOT / "scripts" / "check_layout.py"),
        "--def", str(def_file), "--floorplan-def", str(floorplan), "--pins", str(pins), "--config", str(config),
        "--lef", str(LEF / "asap7_tech_1x_201209.lef"), "--lef", str(LEF / "asap7sc7p5t_28_R_1x_220121a.lef"),
    ] + (["--pending", str(pending)] if pending else [])
    return subprocess.run(command, capture_output=True, text=True)


def test_swapped_pins_fail():
    result = run_check(CASES / "swapped_pins.def", CASES / "swapped_pins.pins")
    assert result.returncode == 1
    assert "FAIL south pin order: 3 pins west to east; first out of order a[1]" in result.stdout
    assert "PASS pin sides" in result.stdout
    assert "PASS outline" in result.stdout


def test_moved_outline_fails(tmp_path):
    config = tmp_path / "moved.mk"
    config.write_text((CASES / "small_config.mk").read_text().replace("24.84 12.96", "24.84 15.12"))
    result = run_check(CASES / "swapped_pins.def", CASES / "swapped_pins.pins", config=config)
    assert result.returncode == 1
    assert "FAIL outline: die 24.84 x 12.96 um" in result.stdout


def test_missing_input_fails(tmp_path):
    result = run_check(tmp_path / "absent.def", CASES / "swapped_pins.pins")
    assert result.returncode == 1
    assert "FAIL input:" in result.stdout and "missing" in result.stdout


def test_unparsed_pin_line_fails(tmp_path):
    pins = tmp_path / "broken.pins"
    pins.write_text("south spread a[0]\nsouth a[1]\n")
    result = run_check(CASES / "swapped_pins.def", pins)
    assert result.returncode == 1
    assert "unparsed line 'south a[1]'" in result.stdout


def test_pending_item_is_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("layout-south-pin-order  the pins of a[1] and a[0] are swapped on purpose\n")
    result = run_check(CASES / "swapped_pins.def", CASES / "swapped_pins.pins", pending=pending)
    assert "OPEN south pin order: 3 pins west to east; first out of order a[1]" in result.stdout
    assert "FAIL south pin order" not in result.stdout


def test_pending_row_of_a_passing_item_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("layout-pin-sides  not failing\n")
    result = run_check(CASES / "swapped_pins.def", CASES / "swapped_pins.pins", pending=pending)
    assert result.returncode == 1
    assert "and the pending row layout-pin-sides must go, since the item passes" in result.stdout


def test_pending_row_without_reason_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("layout-pin-sides\n")
    result = run_check(CASES / "swapped_pins.def", CASES / "swapped_pins.pins", pending=pending)
    assert result.returncode == 1
    assert "gives no figure or reason" in result.stdout


def test_utilization_counts_the_floorplan(tmp_path):
    # Two BUFx2 fill 1.32% of the small core. The same floorplan with ten scan flops in their place starts at
    # 32.89%, and it is the floorplan, not the placed DEF, that sets the figure.
    result = run_check(CASES / "swapped_pins.def", CASES / "swapped_pins.pins")
    assert "FAIL utilization: 1.32% of the core at the start of placement" in result.stdout
    lines = (CASES / "swapped_pins.def").read_text().splitlines()
    components = [line for line in lines if "BUFx2_ASAP7_75t_R +" in line]
    flops = [f"    - u_flop_{index} SDFHx1_ASAP7_75t_R + PLACED ( {3024 + 1620 * index} 2160 ) N ;" for index in range(10)]
    floorplan = tmp_path / "floorplan.def"
    text = "\n".join(lines).replace("COMPONENTS 2 ;", "COMPONENTS 10 ;")
    for line in components:
        text = text.replace(line + "\n", "")
    floorplan.write_text(text.replace("END COMPONENTS", "\n".join(flops) + "\nEND COMPONENTS") + "\n")
    result = run_check(CASES / "swapped_pins.def", CASES / "swapped_pins.pins", floorplan=floorplan)
    assert result.returncode == 1
    assert "FAIL utilization: 32.89% of the core at the start of placement" in result.stdout, result.stdout


def test_unknown_floorplan_cell_fails(tmp_path):
    floorplan = tmp_path / "floorplan.def"
    floorplan.write_text((CASES / "swapped_pins.def").read_text().replace("u_second BUFx2_ASAP7_75t_R", "u_second NOCELL"))
    result = run_check(CASES / "swapped_pins.def", CASES / "swapped_pins.pins", floorplan=floorplan)
    assert result.returncode == 1
    assert "FAIL input: floorplan cells without a LEF size: ['NOCELL']" in result.stdout
