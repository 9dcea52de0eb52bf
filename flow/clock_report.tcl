# Clock tree report at one corner

# Libraries
set corner $::env(TIMING_CORNER)
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
  error "TIMING_CORNER is $corner, not one of [dict keys $processes]"
}
set process [dict get $processes $corner]
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Layout
if {![file isfile $::env(ODB)]} {
  error "database $::env(ODB) cannot be read"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# Each must sit on a driven net. An open pin would only drop the macro's checks from the timing.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SRAM clock pin $name is unconnected"
    }
    set drivers [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        incr drivers
      }
    }
    if {!$drivers} {
      error "SRAM clock pin $name is on net [$net getName], which nothing drives"
    }
    lappend sram_pins $name
  }
}
if {![llength $sram_pins]} {
  error "no SRAM clock pins in $::env(ODB)"
}

# Parasitics
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
proc read_parasitics {spef} {
  if {![file isfile $spef] || ![file readable $spef]} {
    error "SPEF $spef cannot be read"
  }
  if {[catch {read_spef $spef} message]} {
    error "SPEF $spef cannot be read: $message"
  }

  # Outputs that drive nothing (an adder's unused carry) have no parasitics and need none.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated} $annotation]} {
    error "SPEF $spef: no count of unannotated drivers in the annotation report"
  }
  set missing 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s*$} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr missing
    }
  }
  if {$missing} {
    error "SPEF $spef leaves $missing loaded nets without parasitics"
  }
}
if {$spef ne ""} {
  read_parasitics $spef
}

# Functional constraints on the built tree, with test_mode and scan_en held at 0
unset -nocomplain ::env(LEVELGEN_ALL_MODES)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]

# The SDC sets the output loads after the parasitics are in, and the timer reads those loads
# wrongly until the SPEF is read once more.
if {$spef ne ""} {
  read_parasitics $spef
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

# Arrival of the rising clock edge, midway between early and late, which takes the derates out
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc on_macro {pin} {
  set inst [$::block findInst [get_full_name [get_property $pin instance]]]
  [$inst getMaster] isBlock
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set failures {}

# Registers by clock
set latencies {}
set slews {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[on_macro $pin]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    dict lappend latencies [get_name $clock] [expr {[arrival $pin] - $edge}]
    dict lappend slews [get_name $clock] [get_property $pin slew_max]
  }
}

# Gated and ungated registers
# A register is gated when a clock gate lies between it and the clock port, found by walking up
# its clock net through the tree's buffers and inverters. The skew between the two sets is the
# largest spread of arrivals across them, either way.
proc behind_gate {inst_name pin_name} {
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 0
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
  return 0
}

set gate_sets [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[on_macro $pin]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set inst_name [get_full_name [get_property $pin instance]]
    set kind [expr {[behind_gate $inst_name [get_property $pin lib_pin_name]] ? "gated" : "ungated"}]
    dict lappend gate_sets "[get_name $clock] $kind" [expr {[arrival $pin] - $edge}]
  }
}

set gate_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set across -
  if {[dict exists $gate_sets "$name gated"] && [dict exists $gate_sets "$name ungated"]} {
    set gated [dict get $gate_sets "$name gated"]
    set ungated [dict get $gate_sets "$name ungated"]
    set across [format %.1f [tcl::mathfunc::max \
      [expr {[tcl::mathfunc::max {*}$gated] - [tcl::mathfunc::min {*}$ungated]}] \
      [expr {[tcl::mathfunc::max {*}$ungated] - [tcl::mathfunc::min {*}$gated]}]]]
  }
  foreach kind {ungated gated} {
    if {![dict exists $gate_sets "$name $kind"]} {
      lappend gate_rows [format "%-10s %-8s %9d %13s %14s %13s %12s" $name $kind 0 - - - $across]
      continue
    }
    set values [dict get $gate_sets "$name $kind"]
    lappend gate_rows [format "%-10s %-8s %9d %13.1f %14.1f %13.1f %12s" $name $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] $across]
  }
}

# Hold cells and their area
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}

set clock_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $latencies $name]} {
    lappend failures "clock $name reaches no register"
    continue
  }
  set values [dict get $latencies $name]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend clock_rows [format "%-10s %9d %13.1f %14.1f %13.1f %8.1f %12.1f" $name [llength $values] \
    $low [mean $values] $high [expr {$high - $low}] [tcl::mathfunc::max {*}[dict get $slews $name]]]
}

# SRAM clock pins against the registers that launch into the macro
# The inputs of a pin are those whose setup and hold checks it clocks, so a register file's
# write and read ports are judged apart.
set sram_rows {}
foreach name $sram_pins {
  set pin [get_pins $name]
  if {![llength [get_property $pin clocks]]} {
    lappend failures "no clock reaches SRAM clock pin $name"
    continue
  }
  set inputs {}
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    set to [get_property $edge to_pin]
    if {[get_property $to direction] eq "input"} {
      lappend inputs [get_full_name $to]
    } else {
      lappend outputs [get_full_name $to]
    }
  }
  set inputs [get_pins [lsort -unique $inputs]]
  set outputs [get_pins [lsort -unique $outputs]]

  set launches {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock] && ![on_macro $start]} {
      lappend launches [arrival $start]
    }
  }

  set hold ""
  set setup_in ""
  foreach input $inputs {
    set slack [get_property $input slack_min]
    if {$slack < 1e20 && ($hold eq "" || $slack < $hold)} {
      set hold $slack
    }
    set slack [get_property $input slack_max]
    if {$slack < 1e20 && ($setup_in eq "" || $slack < $setup_in)} {
      set setup_in $slack
    }
  }
  set setup_out ""
  foreach output $outputs {
    set slack [get_property $output slack_max]
    if {$slack < 1e20 && ($setup_out eq "" || $slack < $setup_out)} {
      set setup_out $slack
    }
  }

  set own [arrival $pin]
  if {[llength $launches]} {
    set registers [mean $launches]
    set launch_text [format "%13.1f %9.1f" $registers [expr {$registers - $own}]]
  } else {
    set launch_text [format "%13s %9s" - -]
  }
  set slack_text {}
  foreach slack [list $hold $setup_in $setup_out] {
    lappend slack_text [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
  }
  lappend sram_rows [format "%-42s %10.1f %7.1f %9d %s %10s %12s %13s" $name $own [get_property $pin slew_max] \
    [llength $launches] $launch_text {*}$slack_text]
}

# Inserted cells
# Hold repair names its buffers hold<N>, and no cell has such a name before the clock tree. A
# tree buffer is a buffer or inverter whose output carries a clock.
set hold_buffers 0
set tree_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    continue
  }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [llength [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks]]} {
      incr tree_buffers
    }
  }
}

# Report
if {[llength $failures]} {
  error "clock report at the $corner corner: [join $failures {; }]"
}
set parasitics [expr {$spef eq "" ? "placement estimate" : $spef}]
set file [open $::env(REPORT) w]
puts $file "Clock tree at the $corner corner ($process), functional mode"
puts $file "database   $::env(ODB)"
puts $file "parasitics $parasitics"
puts $file "Arrivals are those of the rising edge, midway between early and late."
puts $file ""
puts $file "Clocks (ps)"
puts $file [format "%-10s %9s %13s %14s %13s %8s %12s" clock registers latency_min latency_mean latency_max skew slew_max]
puts $file [join $clock_rows \n]
puts $file ""
puts $file "SRAM clock pins (ps)"
puts $file [format "%-42s %10s %7s %9s %13s %9s %10s %12s %13s" pin arrival slew registers register_mean ahead \
  hold_slack setup_slack_in setup_slack_out]
puts $file [join $sram_rows \n]
puts $file ""
puts $file "Gated and ungated registers (ps)"
puts $file [format "%-10s %-8s %9s %13s %14s %13s %12s" clock set registers latency_min latency_mean latency_max \
  skew_across]
puts $file [join $gate_rows \n]
puts $file ""
puts $file "Inserted cells"
puts $file "hold_buffers $hold_buffers"
puts $file "clock_tree_buffers $tree_buffers"
puts $file "unclocked_registers $unclocked"
puts $file [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $file [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts $file ""
puts $file "Slack (ps)"
puts $file [format "setup %.1f" [worst_slack -max]]
puts $file [format "hold %.1f" [worst_slack -min]]
close $file
