# levelgen scan shift constraints (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Register clock
# test_mode holds the divider's clock gate open, so the register port's flops see every edge of
# clk. The timer passes no edge through a gate whose test enable is held at 1, so the gate's
# output gets its own clock of the same period.
create_generated_clock -name clk_cfg -source [get_ports clk] -divide_by 1 \
  [get_pins u_cfg_clock_divider.u_clock_gate.*/GCLK]

# Gated register clocks
# scan_en holds every functional clock gate open as well, so each gate's output gets a clock of
# the same period, or the flops behind it would be unclocked in shift.
set functional_gates {}
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  if {![string match u_cfg_clock_divider.* [get_full_name $gate]]} {
    lappend functional_gates [get_full_name $gate]/GCLK
  }
}
create_generated_clock -name clk_gated -source [get_ports clk] -divide_by 1 [get_pins $functional_gates]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]

# Test controls
# Shift holds both at 1; the SRAM wrappers then keep their macros disabled.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets, 40% of the shift period, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
