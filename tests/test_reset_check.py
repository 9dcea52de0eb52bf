"""The four-state reset check fails on an RTL copy with one reset assignment removed."""
import json
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_missing_reset_fails(tmp_path):
    sources = []
    removed = 0
    for name in json.loads((ROOT / "design.json").read_text())["files"]:
        text = (ROOT / name).read_text()
        if name == "rtl/level_packer.sv":
            # The first assignment of tvalid is the one under the reset.
            text, removed = re.subn(r"^\s*m_level_tvalid <= 1'b0;\n", "", text, count=1, flags=re.MULTILINE)
        copy = tmp_path / "rtl" / Path(name).name
        copy.parent.mkdir(exist_ok=True)
        copy.write_text(text)
        sources.append(str(copy))
    assert removed == 1, "the reset of m_level_tvalid was not found in the level packer"

    command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "reset-check", f"RESET_SOURCES={' '.join(sources)}",
               f"RESET_CHECK_DIR={tmp_path / 'run'}", f"CPUS={os.environ.get('CPUS', '0-6')}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0
    assert "reset check: m_level_tvalid unknown from cycle 0 after release" in result.stdout
    assert "reset check: m_value_tvalid known" in result.stdout
    assert "reset check: FAIL" in result.stdout
