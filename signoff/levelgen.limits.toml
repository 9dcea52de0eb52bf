# levelgen: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]               # each macro at full rate at 1.2 GHz: 4, 6 and 5 mW at 941 ps, times 941 / 833
fakeram_256x64 = 4.6
fakeram7_64x256 = 6.8
fakeregfile_128x64 = 5.7

# Clocks: core 1.2 GHz grade, register port at half of it, scan shift at 100 MHz
[[timing.clock]]
name = "clk_cfg"
modes = ["func", "bist"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets at speed
[[timing.port]]
name = "s_ingest_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["m_level_*", "m_value_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Rate, from the testbench's workload run (FIGURE lines)
[[goal]]
figure = "inner_rate_share"
value = "bench_inner_rate / min(bench_slots, 8)"
min = 0.95

[[goal]]
figure = "bench_model_cycles_pct"
max = 105

[[goal]]
figure = "bench_bist_cycles"
max = 19999

# Outline, fixed at RTL freeze: the 53% starting utilization of the frozen netlist,
# a 2.2:1 rectangle with its long edge south
[[goal]]
figure = "die_area_um2"
max = 56400

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.167
max = 2.233

# Release 1.1's die, kept by the 1.2 GHz grade so that its views replace 1.1's
[[goal]]
figure = "die_width_um"
min = 339.11
max = 339.13

[[goal]]
figure = "die_height_um"
min = 153.35
max = 153.37
