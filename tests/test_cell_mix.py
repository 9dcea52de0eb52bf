"""The cell mix fails on too many SLVT cells, too much hold-buffer area, renamed hold buffers and unread inputs."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Small cells of the kit's names with round sizes, so that areas are easy to follow
CELLS = {
    "BUFx2_ASAP7_75t_R": ("CORE", 1.0),
    "BUFx2_ASAP7_75t_SL": ("CORE", 1.0),
    "NAND2x1_ASAP7_75t_R": ("CORE", 2.0),
    "NAND2x1_ASAP7_75t_L": ("CORE", 2.0),
    "NAND2x1_ASAP7_75t_SL": ("CORE", 2.0),
    "TIELOx1_ASAP7_75t_R": ("CORE TIELOW", 1.0),
    "FILLER_ASAP7_75t_SL": ("CORE SPACER", 1.0),
    "DECAPx1_ASAP7_75t_SL": ("CORE SPACER", 1.0),
    "TAPCELL_ASAP7_75t_R": ("CORE WELLTAP", 1.0),
    "small_ram": ("BLOCK", 100.0),
}


def write_lef(path):
    lines = ["VERSION 5.8 ;", ""]
    for name, (cell_class, width) in CELLS.items():
        lines += [f"MACRO {name}", f"  CLASS {cell_class} ;", f"  SIZE {width:.3f} BY 1.000 ;", f"END {name}", ""]
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")
    return path


def write_def(path, components, declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components) if declared is None else declared} ;"]
    for index, (name, master) in enumerate(components):
        lines.append(f"    - {name} {master} + PLACED ( {index * 1000} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def design(slvt=2, hold=2):
    """Twenty standard cells, slvt of them SLVT and hold of them hold buffers, among spacers, taps and a macro."""
    components = [(f"u_logic.gate_{index}", "NAND2x1_ASAP7_75t_R") for index in range(16 - slvt - hold)]
    components += [("u_logic.fast\\[0\\]", "NAND2x1_ASAP7_75t_L"), ("tie_0", "TIELOx1_ASAP7_75t_R")]
    components += [(f"u_logic.slvt_{index}", "NAND2x1_ASAP7_75t_SL") for index in range(slvt)]
    components += [(f"rebuffer{index}", "BUFx2_ASAP7_75t_R") for index in range(2)]
    components += [(f"hold{index + 1}", "BUFx2_ASAP7_75t_R") for index in range(hold)]
    components += [(f"FILLER_{index}_0", "FILLER_ASAP7_75t_SL") for index in range(30)]
    components += [(f"FILLER_{index}_1", "DECAPx1_ASAP7_75t_SL") for index in range(10)]
    components += [(f"TAP_{index}", "TAPCELL_ASAP7_75t_R") for index in range(4)]
    components += [("u_memory.u_macro", "small_ram")]
    return components


def run_check(tmp_path, components, log_text=None, declared=None):
    lef = write_lef(tmp_path / "cells.lef")
    def_file = write_def(tmp_path / "final.def", components, declared)
    command = [sys.executable, str(ROOT / "scripts" / "cell_mix.py"), "--def", str(def_file), "--lef", str(lef)]
    if log_text is not None:
        log = tmp_path / "cts.log"
        log.write_text(log_text)
        command += ["--log", str(log)]
    return subprocess.run(command, capture_output=True, text=True)


def test_small_design_passes(tmp_path):
    result = run_check(tmp_path, design(), "[INFO RSZ-0032] Inserted 2 hold buffers.\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert ("cells: 20 standard cells counted (RVT 17, LVT 1, SLVT 2), 35.00 um2; "
            "left out: 30 fillers, 10 decaps, 4 taps, 1 macro") in result.stdout
    assert "hold buffers: 2 instances named hold\\d+ (BUFx2_ASAP7_75t_R 2); 2 inserted" in result.stdout
    assert "PASS SLVT share: 10.0% of 20 standard cells, limit 32%" in result.stdout
    assert "PASS hold-buffer area: 5.71% of the standard-cell area (2.00 of 35.00 um2)" in result.stdout


def test_slvt_over_the_limit_fails(tmp_path):
    # Seven of twenty is 35%. Counted with them, the SLVT fillers and decaps would give 78%.
    result = run_check(tmp_path, design(slvt=7))
    assert result.returncode == 1
    assert "FAIL SLVT share: 35.0% of 20 standard cells, limit 32%" in result.stdout
    assert "PASS hold-buffer area" in result.stdout


def test_hold_area_over_the_limit_fails(tmp_path):
    result = run_check(tmp_path, design(hold=4))
    assert result.returncode == 1
    assert "FAIL hold-buffer area: 12.12% of the standard-cell area (4.00 of 33.00 um2), limit under 10%" \
        in result.stdout
    assert "PASS SLVT share" in result.stdout


def test_renamed_hold_buffers_fail(tmp_path):
    components = [(name.replace("hold", "repair_hold_"), master) for name, master in design()]
    result = run_check(tmp_path, components, "Inserted 3 hold buffers.\nInserted 5 hold buffers.\n")
    assert result.returncode == 1
    assert "FAIL hold-buffer area: no instance is named hold\\d+, but the logs report 8 hold buffers inserted" \
        in result.stdout


def test_unread_inputs_fail(tmp_path):
    result = run_check(tmp_path, design() + [("u_logic.odd", "NAND3x1_ASAP7_75t_R")])
    assert result.returncode == 1
    assert "FAIL input: cells without a LEF: NAND3x1_ASAP7_75t_R" in result.stdout

    result = run_check(tmp_path, design(), declared=99)
    assert result.returncode == 1
    assert "COMPONENTS declares 99 and holds 65" in result.stdout

    def_file = tmp_path / "final.def"
    def_file.write_text(def_file.read_text().replace("    - tie_0", "    tie_0"))
    command = [sys.executable, str(ROOT / "scripts" / "cell_mix.py"), "--def", str(def_file),
               "--lef", str(tmp_path / "cells.lef")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "unparsed line in COMPONENTS 'tie_0 TIELOx1_ASAP7_75t_R" in result.stdout

    command[-1] = str(tmp_path / "absent.lef")
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL input:" in result.stdout and "absent.lef: missing" in result.stdout
