# Hand-off views of the routed block

read_db $::env(ODB)

# Netlist, without fill, decap and taps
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

# Timing model of one corner
if {[info exists ::env(TIMING_CORNER)]} {
  # Libraries of the corner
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

  # Functional constraints on the built tree
  unset -nocomplain ::env(LEVELGEN_ALL_MODES)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # Parasitics go in after the SDC, whose output loads the timer otherwise reads wrongly.
  read_spef $::env(SPEF)
  report_parasitic_annotation

  # The model leaves out the SDC's derates, which the top applies to it as to any other cell.
  write_timing_model -library_name levelgen_$corner -cell_name levelgen $::env(LIB)
}
