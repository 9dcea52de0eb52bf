# Hand-off views of the routed block

read_db $::env(ODB)

# Port names
# A net that bears a port's name without reaching that port would be read as the port's net from
# SPEF or SDC beside the netlist. It takes the name that the netlist writer would give it, in
# every view.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$port getNet]} {
    continue
  }
  set new net_[regsub -all {[^A-Za-z0-9]} $name _]
  if {[$block findNet $new] ne "NULL"} {
    error "net $name needs a new name, and $new is taken"
  }
  $net rename $new
  puts "net $name, which port $name does not reach, is now $new"
}

# Netlists
# The plain netlist leaves out fill, decap and taps. The one with supply connections keeps every
# instance, since decap cells hold devices that the chip's LVS extracts.
if {[info exists ::env(NETLIST)]} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "netlist leaves out [llength $physical_only] physical-only masters: [lsort $physical_only]"
  write_verilog -remove_cells $physical_only $::env(NETLIST)
}

if {[info exists ::env(POWER_NETLIST)]} {
  write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
}

# Layout
if {[info exists ::env(DEF)]} {
  write_def $::env(DEF)
}

# Abstract
# Every layer that the block uses is blocked over the whole die, so the top routes nothing over
# the block and reaches it only at the pins.
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# Libraries of one corner
proc read_corner_libraries {corner} {
  set processes {slow SS typical TT fast FF}
  if {![dict exists $processes $corner]} {
    error "corner $corner is not one of [dict keys $processes]"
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
  return $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
}

# Clock arrival of one mode
# The mode's own SDC is read as sign-off reads it, on the built tree, and each clock's mean early
# and mean late arrival at its registers is taken from the clock's edge.
if {[info exists ::env(ARRIVALS)]} {
  read_corner_libraries $::env(TIMING_CORNER)
  unset -nocomplain ::env(LEVELGEN_ALL_MODES)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  report_parasitic_annotation

  set file [open $::env(ARRIVALS) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend early [expr {[get_property $pin arrival_min_rise] - $edge}]
        lappend late [expr {[get_property $pin arrival_max_rise] - $edge}]
      }
    }
    if {![llength $early]} {
      error "clock $name reaches no register"
    }
    set mean_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set generated [get_property $clock is_generated]
    puts [format "%s: %d registers, mean arrival %.1f ps early and %.1f ps late" $name [llength $early] \
      $mean_early $mean_late]
    puts $file [format "%s early %.3f late %.3f generated %d" $name $mean_early $mean_late $generated]
  }
  close $file
}

# Timing model of one corner
if {[info exists ::env(LIB)]} {
  set corner $::env(TIMING_CORNER)
  set kit_liberty [read_corner_libraries $corner]

  # Functional constraints on the built tree
  unset -nocomplain ::env(LEVELGEN_ALL_MODES)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # Parasitics go in after the SDC, whose output loads the timer otherwise reads wrongly.
  read_spef $::env(SPEF)
  report_parasitic_annotation

  write_timing_model -library_name levelgen_$corner -cell_name levelgen $::env(LIB)

  # Operating conditions
  # The model is written without them, so the kit's own for the corner go in after the nominal
  # voltage, where a reader looks for them.
  set file [open $kit_liberty]
  set kit [read $file]
  close $file
  if {![regexp {operating_conditions\s*\(\s*(\w+)\s*\)\s*\{[^\}]*\}} $kit conditions name]} {
    error "$kit_liberty has no operating conditions"
  }
  set file [open $::env(LIB)]
  set model [read $file]
  close $file
  set at [regexp -inline -indices -line {^\s*nom_voltage\s*:.*$} $model]
  if {![llength $at]} {
    error "$::env(LIB) has no nominal voltage"
  }
  set end [lindex $at 0 1]
  set model "[string range $model 0 $end]\n  $conditions\n  default_operating_conditions : $name ;[string range $model $end+1 end]"
  set file [open $::env(LIB) w]
  puts -nonewline $file $model
  close $file
  puts "model of $corner at $name"
}
