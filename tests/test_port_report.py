"""The port tables summarize the listing of the routed block and refuse a listing with a part missing."""
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

HEADER = ("port stream dir edge pin_x pin_y reach stages registers reg_x reg_y distance arrival register")

PORTS = [
    "s_ingest_tdata[0] ingest input S 5.100 0.042 gate 3 4 61.695 7.965 64.52 316.3 u_stager.entry[0][0]",
    "s_ingest_tdata[1] ingest input S 5.388 0.042 buffers 1 4 8.000 2.000 4.57 310.0 u_stager.entry[1][1]",
    "s_ingest_tuser[0] ingest input S 152.556 0.042 logic - 132 196.965 15.255 59.62 - u_stager.beaten[3]",
    "s_ingest_tready ingest output S 154.284 0.042 buffers 2 1 228.393 39.015 113.08 313.2 u_stager.tready",
    "m_level_tdata[0] level output S 154.572 0.042 buffers 2 1 227.529 21.195 94.11 316.6 u_packer.tdata[0]",
    "m_level_tready level input S 175.884 0.042 logic - 95 221.049 18.495 63.62 - u_packer.tdata[47]",
    "m_value_tdata[0] value output S 300.000 0.042 buffers 2 1 310.000 10.000 20.00 330.0 u_compactor.tdata[0]",
    "m_value_tready value input S 342.636 0.042 logic - 577 326.349 6.885 23.13 - u_compactor.keep[6]",
]

PATHS = [
    "1 56.12 clk from_port s_ingest_tuser[0] u_stager.beaten[9]/D",
    "2 63.05 clk internal u_walker.head[1]/QN u_walker.queue[10]/D",
    "3 63.79 clk from_port m_value_tready u_compactor.tdata[238]/D",
]


def listing(ports=PORTS, paths=PATHS, sections=("clock", "ports", "paths")):
    parts = ["Stream ports at the slow corner (SS), functional mode\n"
             "database    results/6_final.odb\n"
             "parasitics  results/6_final.spef\n"
             "constraints constraints/func.sdc\n"
             "Arrivals are those of the rising edge, midway between early and late, as the sign-off reads them.\n"]
    if "clock" in sections:
        parts.append("Clock arrival (ps)\nclock registers mean signoff_mean\nclk 22856 321.51 321.50\n")
    if "ports" in sections:
        parts.append("Ports (um, ps)\n" + "\n".join([HEADER, *ports]) + "\n")
    if "paths" in sections:
        parts.append(f"Setup paths, the worst {len(paths)} (ps)\nrank slack clock kind startpoint endpoint\n"
                     + "\n".join(paths) + "\n")
    return "\n".join(parts)


def summarize(tmp_path, text):
    path = tmp_path / "ports_slow.txt"
    path.write_text(text)
    command = [sys.executable, str(ROOT / "scripts" / "port_report.py"), str(path)]
    return subprocess.run(command, capture_output=True, text=True)


def tables(text):
    """Rows of each table by its first cell, the tables by their header's first cell."""
    found = {}
    current = None
    for line in text.splitlines():
        if not line:
            current = None
            continue
        if line.startswith("="):
            continue
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) < 2:
            current = None
            continue
        if current is None:
            current = found.setdefault(cells[0], {})
        current[cells[0]] = cells[1:]
    return found


def test_tables_by_stream(tmp_path):
    result = summarize(tmp_path, listing())
    assert result.returncode == 0, result.stderr
    found = tables(result.stdout)
    ingest = found["ingest"]
    assert ingest["ports"] == ["3", "1", "4"]
    assert ingest["register reached through logic only"] == ["1", "0", "1"]
    assert ingest["distance min (um)"][0] == "4.6 s_ingest_tdata[1]"
    assert ingest["distance max (um)"][2] == "113.1 s_ingest_tready"
    assert ingest["arrival spread (ps)"] == ["6.3", "0.0", "6.3"]
    assert ingest["stream mean less block mean (ps)"][0] == "-8.4"
    assert ingest["largest offset from block mean (ps)"][2] == "11.5 s_ingest_tdata[1]"
    assert ingest["paths in the worst hundred"] == ["1", "0", "1"]
    assert found["level"]["arrival spread (ps)"] == ["-", "0.0", "0.0"]
    assert found["value"]["largest offset from block mean (ps)"][1] == "8.5 m_value_tdata[0]"
    assert found["value"]["paths in the worst hundred"] == ["1", "0", "1"]
    assert found["port"]["m_level_tready"] == ["95", "63.6", "u_packer.tdata[47]"]
    assert found["rank"]["3"] == ["63.79", "value", "m_value_tready", "u_compactor.tdata[238]/D"]
    assert "2" not in found["rank"]


def test_incomplete_listings_are_refused(tmp_path):
    result = summarize(tmp_path, listing(sections=("clock", "ports")))
    assert result.returncode == 1
    assert "no section Setup paths" in result.stderr

    unplaced = [PORTS[0].replace("5.100 0.042", "- -"), *PORTS[1:]]
    result = summarize(tmp_path, listing(ports=unplaced))
    assert result.returncode == 1
    assert "port s_ingest_tdata[0] has no pin location" in result.stderr

    cut = [PORTS[0].rsplit(" ", 1)[0], *PORTS[1:]]
    result = summarize(tmp_path, listing(ports=cut))
    assert result.returncode == 1
    assert "unparsed line in Ports" in result.stderr

    result = summarize(tmp_path, listing(ports=[port for port in PORTS if " level " not in port]))
    assert result.returncode == 1
    assert "no port of the stream level" in result.stderr

    result = summarize(tmp_path, "Clock tree at the slow corner (SS), functional mode\n")
    assert result.returncode == 1
    assert "not a port listing" in result.stderr
