# levelgen functional constraints (ps, fF)

# Core clock
create_clock -name clk -period 833 [get_ports clk]

# Register clock
# clk_cfg is created on the divider's clock gate output, never on the phase register, so that
# the tree builder sees an ordinary gated branch. The gate passes every second rising edge of clk.
create_generated_clock -name clk_cfg -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_cfg_clock_divider.u_clock_gate.*/GCLK]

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
# Both are held at 0 in functional use. The flow sets LEVELGEN_ALL_MODES to leave them and the
# BIST selects below free, so that one session times and repairs the paths of every mode,
# scan shift and the BIST collars included.
if {![info exists ::env(LEVELGEN_ALL_MODES)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# The chip changes scan_en and test_mode only while the shift clock runs, and they are held at 0
# in functional and BIST use. The layout therefore times their paths over twelve periods of clk,
# the launching clock also for the register port's flops (9,996 ps, the shift period less 4 ps),
# with the shift mode's 4 ns input delay, and keeps their hold check at the usual edge. The shift
# mode's sign-off constraints time the same paths at 10 ns.
if {[info exists ::env(LEVELGEN_ALL_MODES)]} {
  set test_controls [get_ports {test_mode scan_en}]
  set_multicycle_path -setup -start 12 -from $test_controls
  set_multicycle_path -hold -start 11 -from $test_controls
}

# BIST select registers
# Each SRAM wrapper's collar multiplexer follows its own select register, which is 0 throughout
# functional use. ASAP7 flops drive QN, so that pin is held at the complement where the register
# has been mapped. The BIST mode sets free_bist_selects before it reads this file, to keep them free.
proc hold_register {pattern value} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "no register matches $pattern"
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    set pin [get_pins -quiet $name/QN]
    if {[llength $pin]} {
      set_case_analysis [expr {1 - $value}] $pin
    } else {
      set_case_analysis $value [get_pins $name/Q]
    }
  }
}
set bist_selects {u_offset_window_*.u_even.bist_select* u_offset_window_*.u_odd.bist_select*
  u_bitmap_window_*.u_sram.bist_select* u_value_window.u_lane_*.bist_select*}
if {![info exists ::env(LEVELGEN_ALL_MODES)] && ![info exists free_bist_selects]} {
  foreach pattern $bist_selects {
    hold_register $pattern 0
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival clk_cfg]

# Ingest stream, behind a NoC station
set ingest_inputs [get_ports {s_ingest_tdata[*] s_ingest_tuser[*] s_ingest_tlast s_ingest_tvalid}]
set_input_delay {*}$outside -max 425 $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max 425 [get_ports s_ingest_tready]
set_output_delay {*}$outside -min 0 [get_ports s_ingest_tready]

# Level and value streams
set stream_inputs [get_ports {m_level_tready m_value_tready}]
set stream_outputs [get_ports {m_level_tdata[*] m_level_tkeep[*] m_level_tlast m_level_tvalid
  m_value_tdata[*] m_value_tkeep[*] m_value_tlast m_value_tvalid}]
set_input_delay {*}$outside -max 360 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 360 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Register port and interrupt, on clk_cfg
set_input_delay {*}$outside_cfg -max 940 [get_ports {s_axil_*} -filter "direction == input"]
set_input_delay {*}$outside_cfg -min 0 [get_ports {s_axil_*} -filter "direction == input"]
set_output_delay {*}$outside_cfg -max 940 [get_ports {s_axil_*} -filter "direction == output"]
set_output_delay {*}$outside_cfg -min 0 [get_ports {s_axil_*} -filter "direction == output"]
set_output_delay {*}$outside_cfg -max 833 [get_ports irq]
set_output_delay {*}$outside_cfg -min 0 [get_ports irq]

# Control and scan ports, half the core period
set control_inputs [get_ports {cfg_phase rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 416.5 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
if {[info exists ::env(LEVELGEN_ALL_MODES)]} {
  set_input_delay {*}$outside -max 4000 $test_controls
}
set_output_delay {*}$outside -max 416.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
