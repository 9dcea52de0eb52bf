"""The scan flush fails on crossed chain links, a macro enabled in shift, a missing input and an unparsed line."""
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
CHAINS = 16
THRESHOLDS = ("R", "L", "SL")


def flop_name(chain, stage):
    return f"u_chain_{chain}.stage[{stage}]$_DFF_P_"


def small_design(directory, macro_gate="AND2x2_ASAP7_75t_R"):
    """16 short chains in a flat netlist like the layout's, and their stitching report.

    Chain 0 ends on a gated clock that only test_mode keeps running, chain 1 has an inverter in
    one link, and the macro's enables are held off by scan_en through macro_gate.
    """
    lengths = [3 + chain % 2 for chain in range(CHAINS)]
    wires = ["gated_clk", "quiet", "scan_en_low", "macro_enable"]
    cells = [
        " TIELOx1_ASAP7_75t_R tie (.L(quiet));",
        " ICGx1_ASAP7_75t_R \\u_cfg_clock_divider.u_clock_gate.u_cell  (.ENA(quiet), .SE(test_mode), .CLK(clk), "
        ".GCLK(gated_clk));",
        " INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en), .Y(scan_en_low));",
        f" {macro_gate} macro_gate (.A(scan_en_low), .B(rst_n), .Y(macro_enable));",
        " fakeram_256x64 \\u_memory.u_macro  (.clk(clk), .ce_in(macro_enable), .we_in(macro_enable), "
        ".addr_in(), .wd_in(), .rd_out());",
    ]
    assigns = []
    report = []
    for chain, length in enumerate(lengths):
        wires.append(f"scan_in_buffered_{chain}")
        cells.append(f" BUFx2_ASAP7_75t_R scan_in_buffer_{chain} (.A(scan_in[{chain}]), "
                     f".Y(scan_in_buffered_{chain}));")
        previous = f"scan_in_buffered_{chain}"
        for stage in range(length):
            clock = "gated_clk" if chain == 0 and stage >= length - 2 else "clk"
            output = f"chain_{chain}_{stage}"
            wires.append(output)
            cells.append(f" SDFHx1_ASAP7_75t_{THRESHOLDS[stage % 3]} \\{flop_name(chain, stage)}  (.CLK({clock}), "
                         f".D(quiet), .SE(scan_en), .SI({previous}), .QN({output}));")
            previous = output
            if chain == 1 and stage == 0:
                wires.append("chain_1_0_inverted")
                cells.append(" INVx2_ASAP7_75t_R link_inverter (.A(chain_1_0), .Y(chain_1_0_inverted));")
                previous = "chain_1_0_inverted"
        wires.append(f"scan_chain_out_{chain}")
        cells.append(f" BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A({previous}), .Y(scan_chain_out_{chain}));")
        assigns.append(f" assign scan_out[{chain}] = scan_chain_out_{chain};")
        names = [flop_name(chain, stage).replace("[", "\\[").replace("]", "\\]") for stage in range(length)]
        report.append(f"chain {chain} {length} {' '.join(names)}")

    netlist = ["module levelgen (clk, rst_n, test_mode, scan_en, scan_in, scan_out);",
               " input clk;", " input rst_n;", " input test_mode;", " input scan_en;",
               f" input [{CHAINS - 1}:0] scan_in;", f" output [{CHAINS - 1}:0] scan_out;", ""]
    netlist += [f" wire {wire};" for wire in wires] + [""] + cells + assigns + ["endmodule"]
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "levelgen.v").write_text("\n".join(netlist) + "\n")
    (directory / "scan_chains.txt").write_text("\n".join(report) + "\n")
    return directory / "levelgen.v", directory / "scan_chains.txt"


def swap_links(netlist, first, second):
    """A copy of the netlist with the scan inputs of two flops exchanged."""
    lines = netlist.read_text().splitlines()
    found = {}
    for index, line in enumerate(lines):
        for name in (first, second):
            if f"\\{name} " in line:
                found[name] = (index, line.split(".SI(")[1].split(")")[0])
    assert len(found) == 2, "the flops to swap are not in the netlist"
    for name, other in ((first, second), (second, first)):
        index, net = found[name]
        lines[index] = lines[index].replace(f".SI({net})", f".SI({found[other][1]})")
    copy = netlist.with_name("swapped.v")
    copy.write_text("\n".join(lines) + "\n")
    return copy


def run_flush(tmp_path, netlist, report):
    command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "scan-flush", f"SCAN_NETLIST={netlist}",
               f"SCAN_REPORT={report}", f"SCAN_FLUSH_DIR={tmp_path / 'flush'}", f"CPUS={os.environ.get('CPUS', '0-6')}"]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def prepare(tmp_path, netlist, report):
    command = [sys.executable, str(ROOT / "scripts" / "scan_flush.py"), "prepare", "--netlist", str(netlist),
               "--chains", str(report), "--cells", str(CELLS),
               "--macro", str(ROOT / "tb" / "macros" / "fakeram_256x64.sv"),
               "--bench", str(ROOT / "tb" / "scan_flush_tb.sv"), "--dir", str(tmp_path / "run")]
    return subprocess.run(command, capture_output=True, text=True)


def test_small_design_passes(tmp_path):
    netlist, report = small_design(tmp_path / "design")
    result = run_flush(tmp_path, netlist, report)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain 0: PASS, 3 flops, inverted, 37 of 37 bits after 3 cycles" in result.stdout
    assert "chain 1: PASS, 4 flops, inverted," in result.stdout
    assert "macro enables: PASS, 2 pins on 1 macros" in result.stdout
    assert "scan flush: PASS, 16 chains, 1 macros" in result.stdout


def test_swapped_links_fail(tmp_path):
    netlist, report = small_design(tmp_path / "design")
    swapped = swap_links(netlist, flop_name(2, 1), flop_name(5, 1))
    result = run_flush(tmp_path, swapped, report)
    assert result.returncode != 0
    assert "chain 2: FAIL, 3 flops" in result.stdout
    assert "scan_out[2] follows scan_in[5] after 3 cycles" in result.stdout
    assert "scan_out[5] follows scan_in[2] after 4 cycles" in result.stdout
    assert "chain 3: PASS" in result.stdout
    assert "scan flush: FAIL, 2 of 16 chains, 0 macro enable pins" in result.stdout


def test_macro_enabled_in_shift_fails(tmp_path):
    netlist, report = small_design(tmp_path / "design", macro_gate="OR2x2_ASAP7_75t_R")
    result = run_flush(tmp_path, netlist, report)
    assert result.returncode != 0
    assert "macro enable u_memory.u_macro.ce_in: FAIL" in result.stdout
    assert "scan flush: FAIL, 0 of 16 chains, 2 macro enable pins" in result.stdout


def test_missing_report_fails(tmp_path):
    netlist, _ = small_design(tmp_path / "design")
    result = prepare(tmp_path, netlist, tmp_path / "absent.txt")
    assert result.returncode == 1
    assert "scan flush: FAIL" in result.stdout and "absent.txt: missing" in result.stdout


def test_unparsed_lines_fail(tmp_path):
    netlist, report = small_design(tmp_path / "design")
    broken = tmp_path / "broken.txt"
    broken.write_text(report.read_text().replace("chain 7 4 ", "chain 7 four "))
    result = prepare(tmp_path, netlist, broken)
    assert result.returncode == 1
    assert "unparsed line 'chain 7 four" in result.stdout

    garbled = tmp_path / "garbled.v"
    garbled.write_text(netlist.read_text().replace(" wire quiet;", " wire quiet @;"))
    result = prepare(tmp_path, garbled, report)
    assert result.returncode == 1
    assert "unparsed line 'wire quiet @;'" in result.stdout


def test_time_out_and_short_run_fail(tmp_path):
    netlist, report = small_design(tmp_path / "design")
    assert prepare(tmp_path, netlist, report).returncode == 0
    check = [sys.executable, str(ROOT / "scripts" / "scan_flush.py"), "check", "--dir", str(tmp_path / "run")]

    (tmp_path / "run" / "sim.status").write_text("124\n")
    result = subprocess.run(check, capture_output=True, text=True)
    assert result.returncode == 1
    assert "scan flush: FAIL, the simulation timed out" in result.stdout

    (tmp_path / "run" / "sim.status").write_text("0\n")
    (tmp_path / "run" / "scan_flush_dump.txt").write_text("out 0 xxxxxxxxxxxxxxxx\nout 1 xxxxxxxxxxxxxxxx\n")
    result = subprocess.run(check, capture_output=True, text=True)
    assert result.returncode == 1
    assert "the simulation stopped after 2 of 40 cycles" in result.stdout
