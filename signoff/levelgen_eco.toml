# levelgen sign-off configuration of release 1.2, the engineering change on release 1.1's routed block
include = "signoff/levelgen.limits.toml"
name = "levelgen-eco"
design = "build/eco/design.json"

# A flat block of over 100,000 cells: every tool gets three times its usual time
patience = 3

# The changed block's results, and release 1.1's routed block that the change starts from
[vars]
layout = "build/flow/results/asap7/levelgen/eco"
start = "build/flow/results/asap7/levelgen/base"

# The patched RTL's synthesis is the reference for equivalence only.
[files]
synth = "build/eco/src/build/synth/levelgen.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 1.1 gates the register clocks: power from the workload on the final netlist, in which each
# gated clock toggles as the simulation saw it, and the area that the removed multiplexers give back
[[goal]]
figure = "power_mw"
max = 185

[[goal]]
figure = "cell_area_um2"
max = 16500

[[goal]]
figure = "synth_cells"
max = 88000

# The change's own targets
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 1000

[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_axil_regs.counter_clear_q$_DFF_P_", "u_axil_regs.counter_clear_write_q$_DFFE_PP_"]
reason = "the clear's two new registers are sinks of the clock tree, on the clk and clk_cfg leaf nets of the registers that they follow in the scan chains"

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
build = "make eco-source"
fails = "bench"

# The change's own fault: the counters' middle segments keep their count through a clear.
[[fault]]
name = "counter_clear_segment"
build = "make eco-source && python3 tests/faults/counter_clear_segment.py build/eco/src/rtl/axil_regs.sv"
fails = "bench"
