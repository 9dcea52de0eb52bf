# levelgen sign-off configuration
include = "signoff/levelgen.limits.toml"
design = "design.json"

# A flat block of over 100,000 cells: every tool gets three times its usual time
patience = 3

# The layout's results; -D layout=FOLDER reads another run's
[vars]
layout = "build/flow/results/asap7/levelgen/base"

[files]
synth = "build/synth/levelgen.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The 1.2 GHz grade: power from the workload on the final netlist at 833 ps, in which each gated
# clock toggles as the simulation saw it, at release 1.1's energy per cycle (185 mW x 941 / 833),
# and release 1.1's cell area and synthesized cells
[[goal]]
figure = "power_mw"
max = 209

[[goal]]
figure = "cell_area_um2"
max = 16500

[[goal]]
figure = "synth_cells"
max = 88000

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan, which the layout stitches
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low"

# Structure
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has a field above bit 9, so the upper write data and its strobes are not read"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes, so the register port always responds OKAY"

# Faults special to this design
# The value compactor's record of the last row read serves the re-read in a stall and the reuse of a lower row.
[[fault]]
patch = "tests/faults/value_last_row.patch"
fails = "bench"

# The counters' middle segments keep their count through a clear.
[[fault]]
name = "counter_clear_segment"
build = "python3 tests/faults/counter_clear_segment.py rtl/axil_regs.sv"
fails = "bench"
