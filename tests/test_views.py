"""The views check holds the hand-off views to each other, and the SDC writer makes every port delay a number."""
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent

CELLS = """library (cells) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  nom_voltage : 0.63;
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "A";
      timing () { related_pin : "A"; timing_sense : positive_unate;
        cell_rise (scalar) { values ("10"); } cell_fall (scalar) { values ("10"); }
        rise_transition (scalar) { values ("5"); } fall_transition (scalar) { values ("5"); } }
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) {
      direction : input;
      capacitance : 0.5;
      timing () { related_pin : "CLK"; timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); } fall_constraint (scalar) { values ("20"); } }
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () { related_pin : "CLK"; timing_type : rising_edge;
        cell_rise (scalar) { values ("30"); } cell_fall (scalar) { values ("30"); }
        rise_transition (scalar) { values ("5"); } fall_transition (scalar) { values ("5"); } }
    }
  }
}
"""

CONDITIONS = {"slow": ("PVT_0P63V_100C", "0.63", "100"), "typical": ("PVT_0P7V_25C", "0.7", "25"),
              "fast": ("PVT_0P77V_0C", "0.77", "0")}

KIT = """library (kit_{corner}) {{
  nom_process : 1;
  nom_temperature : {temperature};
  nom_voltage : {voltage};
  operating_conditions ({name}) {{
    process : 1;
    temperature : {temperature};
    voltage : {voltage};
  }}
  default_operating_conditions : {name};
}}
"""

ARC = """      timing() {{
        related_pin : "clk";
        timing_type : {kind};
        {first}(template_1) {{
 values("{value},{wide}",\\
 "{wide},{wide}");
        }}
        {second}(template_1) {{
 values("{value},{wide}",\\
 "{wide},{wide}");
        }}
      }}
"""

MODEL = """/* model of the block at one corner */
library (levelgen_{corner}) {{
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : {temperature};
  nom_voltage : {voltage};
  operating_conditions ({name}) {{
    process : 1;
    temperature : {temperature};
    voltage : {voltage};
  }}
  default_operating_conditions : {name} ;
  voltage_map("VDD", {voltage});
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
{clock_arcs}    }}
    bus("m_level_tdata") {{
      bus_type : m_level_tdata;
      direction : output;
    pin("m_level_tdata[0]") {{
      direction : output;
{output_arcs}    }}
    }}
    bus("s_ingest_tdata") {{
      bus_type : s_ingest_tdata;
      direction : input;
    pin("s_ingest_tdata[1]") {{
      direction : input;
    }}
    pin("s_ingest_tdata[0]") {{
      direction : input;
{input_arcs}    }}
    }}
    pin("s_axil_awaddr[0]") {{
      direction : input;
{register_input_arcs}    }}
    pin("s_axil_rdata[0]") {{
      direction : output;
{register_output_arcs}    }}
  }}
}}
"""

TIMES = {"slow": (480.0, 510.0), "typical": (330.0, 355.0), "fast": (250.0, 270.0)}

PINS = """# pin order
south spread s_ingest_tdata[0]
south spread s_ingest_tdata[1]
south spread m_level_tdata[0]
north centre clk
north east s_axil_awaddr[0]
north east s_axil_rdata[0]
"""

LEF_PIN = """  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;
    END
  END {name}
"""

LEF_SUPPLY = """  PIN {name}
    DIRECTION INOUT ;
    USE {use} ;
    PORT
      LAYER M9 ;
        RECT  {x1:.3f} 0.5 {x2:.3f} 9.5 ;
    END
  END {name}
"""

PORTS = [("s_ingest_tdata[0]", "INPUT", "south", 2.0), ("s_ingest_tdata[1]", "INPUT", "south", 4.0),
         ("m_level_tdata[0]", "OUTPUT", "south", 6.0), ("clk", "INPUT", "north", 10.0),
         ("s_axil_awaddr[0]", "INPUT", "north", 16.0), ("s_axil_rdata[0]", "OUTPUT", "north", 18.0)]

NETLIST = """module levelgen (clk,
    {supplies}m_level_tdata,
    s_axil_awaddr,
    s_axil_rdata,
    s_ingest_tdata);
 input clk;
{supply_ports} output [0:0] m_level_tdata;
 input [0:0] s_axil_awaddr;
 {register_direction} [0:0] s_axil_rdata;
 input [1:0] s_ingest_tdata;

 wire data_q;

 DFFHQNx1_ASAP7_75t_R u_data_reg (.CLK(clk),
    .D(s_ingest_tdata[0]),
    .QN(data_q));
 BUFx2_ASAP7_75t_R u_level_buffer (.A(data_q),
    .Y(m_level_tdata[0]));
 DFFHQNx1_ASAP7_75t_R u_cfg_reg (.CLK(clk),
    .D(s_axil_awaddr[0]),
    .QN(s_axil_rdata[0]));
endmodule
"""

SDC = """# {mode} constraints of the small block
create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_input_delay -clock clk -max 749.4 [get_ports {{s_ingest_tdata[*] s_axil_awaddr[*]}}]
set_input_delay -clock clk -min 324.4 [get_ports {{s_ingest_tdata[*] s_axil_awaddr[*]}}]
set_output_delay -clock clk -max 35.6 [get_ports {{m_level_tdata[*] s_axil_rdata[*]}}]
set_output_delay -clock clk -min -324.4 [get_ports {{m_level_tdata[*] s_axil_rdata[*]}}]
set_false_path -hold -from [get_cells u_cfg_reg]
"""


def arcs(kind, first, second, value):
    return ARC.format(kind=kind, first=first, second=second, value=value, wide=value + 40)


def model(corner, conditions=None, early=None, late=None, setup="setup_rising"):
    name, voltage, temperature = conditions or CONDITIONS[corner]
    early_default, late_default = TIMES[corner]
    early = early_default if early is None else early
    late = late_default if late is None else late
    clock_arcs = (arcs("min_clock_tree_path", "cell_rise", "cell_fall", early / 2)
                  + arcs("max_clock_tree_path", "cell_rise", "cell_fall", late / 2)
                  + arcs("minimum_period", "rise_constraint", "fall_constraint", 900.0))
    checks = (arcs(setup, "rise_constraint", "fall_constraint", -55.5)
              + arcs("hold_rising", "rise_constraint", "fall_constraint", 150.5))
    return MODEL.format(
        corner=corner, name=name, voltage=voltage, temperature=temperature, clock_arcs=clock_arcs,
        output_arcs=arcs("rising_edge", "cell_rise", "cell_fall", early) + arcs("rising_edge", "cell_rise",
                                                                                "cell_fall", late),
        input_arcs=checks, register_input_arcs=checks,
        register_output_arcs=arcs("rising_edge", "cell_rise", "cell_fall", late + 20))


def lef(ports=PORTS, supplies=(("VDD", "POWER"), ("VSS", "GROUND"))):
    text = ["VERSION 5.8 ;", "MACRO levelgen", "  CLASS BLOCK ;", "  SIZE 20 BY 10 ;"]
    for name, direction, edge, x in ports:
        y1, y2 = (0.0, 0.084) if edge == "south" else (9.916, 10.0)
        text.append(LEF_PIN.format(name=name, direction=direction, x1=x - 0.012, y1=y1, x2=x + 0.012, y2=y2))
    for index, (name, use) in enumerate(supplies):
        text.append(LEF_SUPPLY.format(name=name, use=use, x1=3.0 + 8 * index, x2=4.6 + 8 * index))
    text += ["  OBS", "    LAYER M1 ;", "     RECT  0 0 20 10 ;", "  END", "END levelgen", "END LIBRARY", ""]
    return "\n".join(text)


def netlist(power=False, register_direction="output"):
    return NETLIST.format(supplies="VDD,\n    VSS,\n    " if power else "",
                          supply_ports=" inout VDD;\n inout VSS;\n" if power else "",
                          register_direction=register_direction)


def write_gds(path, macro_shapes=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("levelgen")
    macro = layout.create_cell("fakeram_256x64")
    layer = layout.layer(1, 0)
    top.shapes(layer).insert(db.Box(0, 0, 20000, 10000))
    if macro_shapes:
        macro.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(5000, 2000))))
    layout.write(str(path))


def make_views(folder):
    folder.mkdir()
    write_gds(folder / "levelgen.gds")
    (folder / "levelgen.def").write_text("VERSION 5.8 ;\nDESIGN levelgen ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                         "DIEAREA ( 0 0 ) ( 20000 10000 ) ;\nCOMPONENTS 0 ;\nEND COMPONENTS\n")
    (folder / "levelgen.lef").write_text(lef())
    (folder / "levelgen.v").write_text(netlist())
    (folder / "levelgen_pg.v").write_text(netlist(power=True))
    (folder / "levelgen.pins").write_text(PINS)
    for corner in TIMES:
        (folder / f"levelgen_{corner}.spef").write_text('*SPEF "ieee 1481-1999"\n*DESIGN "levelgen"\n')
        (folder / f"levelgen_{corner}.lib").write_text(model(corner))
    for mode, period in (("func", 941), ("bist", 941), ("shift", 10000)):
        (folder / f"levelgen_{mode}.sdc").write_text(SDC.format(mode=mode, period=period))
    return folder


def kit(tmp_path):
    """The cell library for the SDC session and a kit library of each corner."""
    cells = tmp_path / "cells.lib"
    cells.write_text(CELLS)
    corners = []
    for corner, (name, voltage, temperature) in CONDITIONS.items():
        path = tmp_path / f"kit_{corner}.lib"
        path.write_text(KIT.format(corner=corner, name=name, voltage=voltage, temperature=temperature))
        corners.append(f"{corner}={path}")
    return cells, corners


def check(tmp_path, folder, *options, abstract=None):
    """The check as make runs it, with the layout tool loading each SDC."""
    cells, corners = kit(tmp_path)
    command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "views-check", f"VIEWS_DIR={folder}",
               f"VIEWS_CHECK_LIBERTY={cells}", f"VIEWS_KIT_CORNERS={' '.join(corners)}",
               "VIEWS_EMPTY_CELLS=fakeram_256x64", "THREADS=1", f"VIEWS_CHECK_ARGS={' '.join(options)}",
               f"VIEWS_ABSTRACT={abstract or ''}"]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def test_views_that_agree(tmp_path):
    folder = make_views(tmp_path / "views")
    listing = tmp_path / "levelgen_views.txt"
    result = check(tmp_path, folder, "--out", str(listing))
    assert result.returncode == 0, result.stderr
    assert listing.read_text() == result.stdout
    rows = {line.split()[0]: line.split() for line in result.stdout.splitlines() if line.strip()}
    assert rows["slow"][1:4] == ["PVT_0P63V_100C", "0.63", "100"]
    assert rows["slow"][6:12] == ["480.0", "510.0", "-55.5", "150.5", "530.0", "-55.5"]
    assert rows["fast"][6:8] == ["250.0", "270.0"]
    assert "Pins without an arc: s_ingest_tdata[1]" in result.stdout
    assert "fakeram_256x64: no geometry, 1 instances, the kit has no layout of it" in result.stdout
    for mode in ("func", "bist", "shift"):
        assert f"levelgen_{mode}.sdc: loads, 0 other warnings" in result.stdout


def test_constraint_that_names_nothing(tmp_path):
    folder = make_views(tmp_path / "views")
    path = folder / "levelgen_bist.sdc"
    path.write_text(path.read_text() + "set_case_analysis 0 [get_ports bist_start]\n"
                    "set_false_path -from [get_cells u_bist_reg]\n")
    listing = tmp_path / "levelgen_views.txt"
    result = check(tmp_path, folder, "--out", str(listing))
    assert result.returncode != 0
    assert "levelgen_bist.sdc: [WARNING STA-0366] port 'bist_start' not found." in result.stderr
    assert "levelgen_bist.sdc: [WARNING STA-0349] instance 'u_bist_reg' not found." in result.stderr
    assert "levelgen_bist.sdc: FAILS" in result.stdout
    assert "levelgen_func.sdc: loads" in result.stdout
    assert not listing.exists()


def test_constraint_that_does_not_stand_alone(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "levelgen_func.sdc").write_text(
        "create_clock -name clk -period 941 [get_ports clk]\nsource /opt/signoff/sdc.tcl\n"
        "set outside [at_mean_arrival clk]\n"
        "set_input_delay {*}$outside -max 425 [get_ports {s_ingest_tdata[*]}]\n"
        "set_output_delay -clock clk -reference_pin [get_pins u_data_reg/CLK] -max 425 [get_ports {m_level_tdata[*]}]\n")
    (folder / "levelgen_shift.sdc").write_text("source [file join [file dirname [info script]] levelgen_func.sdc]\n")
    result = check(tmp_path, folder)
    assert result.returncode != 0
    assert "levelgen_func.sdc:2: sources a file, where the view stands alone" in result.stderr
    assert "levelgen_func.sdc:3: uses the sign-off command's procedure" in result.stderr
    assert "levelgen_func.sdc:4: port delay takes its options from a variable" in result.stderr
    assert "levelgen_func.sdc:5: port delay counts from a reference pin" in result.stderr
    assert "levelgen_shift.sdc:1: sources a file, where the view stands alone" in result.stderr


def test_check_without_the_layout_tool(tmp_path):
    folder = make_views(tmp_path / "views")
    cells, corners = kit(tmp_path)
    command = [sys.executable, str(ROOT / "scripts" / "views_check.py"), str(folder), "--liberty", str(cells),
               "--empty-cell", "fakeram_256x64"] + [option for corner in corners for option in ("--kit-corner", corner)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "levelgen_func.sdc: not loaded on the netlist, since no layout command was given" in result.stderr


def test_abstract_out_of_pin_order(tmp_path):
    folder = make_views(tmp_path / "views")
    ports = [list(port) for port in PORTS]
    ports[0][3], ports[1][3] = ports[1][3], ports[0][3]
    ports[3][2] = "south"
    (folder / "levelgen.lef").write_text(lef(ports=[tuple(port) for port in ports], supplies=(("VDD", "POWER"),)))
    result = check(tmp_path, folder)
    assert result.returncode != 0
    assert "levelgen.lef: south pin 1 is s_ingest_tdata[1], where the pin order file has s_ingest_tdata[0]" \
        in result.stderr
    assert "levelgen.lef: clk is on the ['south'] edge, where the pin order file puts it on the north" in result.stderr
    assert "levelgen.lef has no VSS pin with USE GROUND" in result.stderr


def write_abstract(tmp_path, lef_path):
    result = subprocess.run(["python3", str(ROOT / "scripts" / "views_check.py"), "--write-abstract", str(lef_path)],
                            capture_output=True, text=True, check=True)
    path = tmp_path / "abstract.txt"
    path.write_text("# earlier release\n" + result.stdout)
    return path


def test_abstract_equal_to_the_earlier_release(tmp_path):
    folder = make_views(tmp_path / "views")
    abstract = write_abstract(tmp_path, folder / "levelgen.lef")
    result = check(tmp_path, folder, abstract=abstract)
    assert result.returncode == 0, result.stderr
    assert f"outline, pins and supply pins compared with {abstract}" in result.stdout


def test_abstract_that_moves_a_pin_and_the_outline(tmp_path):
    folder = make_views(tmp_path / "views")
    abstract = write_abstract(tmp_path, folder / "levelgen.lef")
    ports = [list(port) for port in PORTS]
    ports[-1][3] += 0.5
    (folder / "levelgen.lef").write_text(lef(ports=[tuple(port) for port in ports]).replace("SIZE 20 BY 10", "SIZE 20 BY 11"))
    result = check(tmp_path, folder, abstract=abstract)
    assert result.returncode != 0
    assert "levelgen.lef: outline 'size 20.000 11.000', where the reference has 'size 20.000 10.000'" in result.stderr
    assert f"levelgen.lef: 1 pins differ from the reference abstract in direction, use or shapes, such as {PORTS[-1][0]}" \
        in result.stderr


def test_abstract_that_cannot_be_read(tmp_path):
    folder = make_views(tmp_path / "views")
    abstract = tmp_path / "abstract.txt"
    abstract.write_text("# nothing\n")
    result = check(tmp_path, folder, abstract=abstract)
    assert result.returncode != 0
    assert "no size line" in result.stderr


def test_netlist_and_model_that_differ_from_the_abstract(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "levelgen.v").write_text(netlist(register_direction="input"))
    path = folder / "levelgen_typical.lib"
    path.write_text(path.read_text().replace('pin("s_ingest_tdata[1]")', 'pin("s_ingest_tdata[2]")'))
    result = check(tmp_path, folder)
    assert result.returncode != 0
    assert ("levelgen.v: 1 pins differ in direction from the abstract, such as s_axil_rdata[0] (input, abstract "
            "output)") in result.stderr
    assert "levelgen_typical.lib lacks 1 pins of the abstract: ['s_ingest_tdata[1]']" in result.stderr
    assert "levelgen_typical.lib has 1 pins that the abstract lacks: ['s_ingest_tdata[2]']" in result.stderr


def test_model_of_another_corner(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "levelgen_fast.lib").write_text(model("fast", conditions=CONDITIONS["slow"]))
    result = check(tmp_path, folder)
    assert result.returncode != 0
    assert "levelgen_fast.lib: operating conditions ['PVT_0P63V_100C'], where fast is PVT_0P77V_0C" in result.stderr
    assert "levelgen_fast.lib: operating voltage 0.63, where fast is 0.77" in result.stderr
    assert "levelgen_fast.lib: nom_temperature 100, where fast is 0" in result.stderr


def test_fast_model_with_the_slow_clock_to_output(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "levelgen_fast.lib").write_text(model("fast", late=510.0))
    result = check(tmp_path, folder)
    assert result.returncode != 0
    assert "fast model's late clock-to-output (510.0 ps) is not below the slow model's (510.0 ps)" in result.stderr


def test_model_without_the_arc(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "levelgen_typical.lib").write_text(model("typical", setup="removal_rising"))
    result = check(tmp_path, folder)
    assert result.returncode != 0
    assert "s_ingest_tdata[0] has no setup_rising arc from clk" in result.stderr


def test_missing_and_empty_views(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "levelgen.lef").unlink()
    (folder / "levelgen_slow.spef").write_text("")
    result = check(tmp_path, folder)
    assert result.returncode != 0
    assert "levelgen.lef is missing" in result.stderr
    assert "levelgen_slow.spef is empty" in result.stderr


def test_layout_with_an_empty_cell(tmp_path):
    folder = make_views(tmp_path / "views")
    cells, corners = kit(tmp_path)
    command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "views-check", f"VIEWS_DIR={folder}",
               f"VIEWS_CHECK_LIBERTY={cells}", f"VIEWS_KIT_CORNERS={' '.join(corners)}", "VIEWS_EMPTY_CELLS=",
               "THREADS=1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0
    assert "levelgen.gds: cell fakeram_256x64 holds no geometry" in result.stderr


# The SDC writer

def write_sdc(tmp_path, text, arrivals="clk early 298.000 late 350.888 generated 0\n"
              "clk_cfg early 297.274 late 350.276 generated 1\n"):
    constraints = tmp_path / "constraints"
    constraints.mkdir(exist_ok=True)
    sdc = constraints / "mode.sdc"
    sdc.write_text(text)
    (tmp_path / "arrivals.txt").write_text(arrivals)
    out = tmp_path / "levelgen_mode.sdc"
    command = [sys.executable, str(ROOT / "flow" / "handoff_sdc.py"), str(sdc), "--arrivals",
               str(tmp_path / "arrivals.txt"), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True), out


def test_port_delays_from_the_mean_arrival(tmp_path):
    result, out = write_sdc(tmp_path, "source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\n"
                            "set outside_cfg [at_mean_arrival clk_cfg]\n"
                            "set_input_delay {*}$outside -max 425 [get_ports a]\n"
                            "set_input_delay {*}$outside -min 0 [get_ports a]\n"
                            "set_output_delay {*}$outside_cfg -max 940 [get_ports y]\n"
                            "set_output_delay {*}$outside_cfg -min 0 [get_ports y]\n")
    assert result.returncode == 0, result.stderr
    lines = out.read_text().splitlines()
    assert lines[0].startswith("# Generated by flow/handoff_sdc.py from ")
    assert "clk 298.0 and 350.9 ps, clk_cfg 297.3 and 350.3 ps" in lines[2]
    assert lines[4:] == ["set_input_delay -clock clk -max 775.9 [get_ports a]",
                         "set_input_delay -clock clk -min 298 [get_ports a]",
                         "set_output_delay -clock clk_cfg -source_latency_included -max 642.7 [get_ports y]",
                         "set_output_delay -clock clk_cfg -source_latency_included -min -350.3 [get_ports y]"]


def test_budget_that_the_writer_cannot_read(tmp_path):
    result, out = write_sdc(tmp_path, "set outside [at_mean_arrival clk]\n"
                            "set_input_delay {*}$outside -max [expr {425 + 1}] [get_ports a]\n")
    assert result.returncode != 0
    assert "mode.sdc:2: cannot write without the sign-off procedure" in result.stderr
    assert not out.exists()
