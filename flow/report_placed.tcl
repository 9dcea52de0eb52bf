# Placed timing and the checks that stop the flow

# Slow corner, every threshold, and the macros' typical views
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(RESULTS_DIR)/3_place.odb

# The functional mode as sign-off reads it, with test_mode and scan_en held at 0
set sdc_file [expr {[info exists ::env(SDC_CHECKED)] ? $::env(SDC_CHECKED) : "constraints/func.sdc"}]
read_sdc $sdc_file
source flow/layer_rc.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set failures {}
set summary {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
set text [with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -generated_clocks -loops -multiple_clock -no_clock}]
set setup_file [open $reports/placed_check_setup.txt w]
puts $setup_file $setup_report
close $setup_file
if {!$text} {
  lappend failures "check_setup: [lindex [split [string trim $setup_report] \n] 0] (placed_check_setup.txt)"
}

# Macros
# Each lies inside the core, on the manufacturing grid, in R0 or MY, and clear of the others
# and their halos.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend failures "macro $name has no halo"
    set margin 0
  } else {
    set margin [$halo xMin]
  }
  lappend boxes [list $name [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $box]
}
foreach first $boxes {
  foreach second $boxes {
    if {[lindex $first 0] >= [lindex $second 0]} {
      continue
    }
    set box [lindex $second 5]
    if {[lindex $first 1] < [$box xMax] && [$box xMin] < [lindex $first 3] &&
        [lindex $first 2] < [$box yMax] && [$box yMin] < [lindex $first 4]} {
      lappend failures "macro [lindex $first 0] or its halo overlaps [lindex $second 0]"
    }
  }
}
dict set summary macros [llength $boxes]

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend failures "the $net grid is not in one piece"
  }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Cells and thresholds
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict set summary cells $cells
dict set summary cell_area_um2 [format %.1f $cell_area]
dict set summary scan_flops $flops
dict set summary slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
dict set summary utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict set summary core_um [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# Timing
# Ideal clocks before the tree; port budgets then count from the clock's edge.
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/placed_paths.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $reports/placed_endpoints.txt
dict set summary wns_ps [format %.1f [worst_slack -max]]
dict set summary tns_ps [format %.1f [total_negative_slack -max]]

# The worst paths by start and end register, with their depth in cells
# Paths from the ports are listed apart from those between registers, so that a slow port path
# does not hide the register paths behind it.
proc list_paths {file title paths} {
  puts $file "$title"
  puts $file [format "%-10s %-6s %-60s %s" slack_ps cells start end]
  set seen {}
  foreach path_end $paths {
    set pins [lreverse [[$path_end path] pins]]
    set launch 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[get_property [lindex $pins $index] is_register_clock]} {
        set launch $index
      }
    }
    set data [lrange $pins $launch end]
    set first [lindex $data 0]
    set start [expr {[$first is_top_level_port] ? [get_full_name $first] : [get_full_name [$first instance]]}]
    set end [get_full_name [lindex $data end]]
    set instances {}
    foreach pin [lrange $data 1 end-1] {
      if {![$pin is_top_level_port]} {
        lappend instances [get_full_name [$pin instance]]
      }
    }
    set key [regsub -all {\[\d+\]} "$start $end" {[*]}]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    puts $file [format "%-10.1f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] \
      [llength [lsort -unique $instances]] $start $end]
    if {[dict size $seen] >= 30} {
      break
    }
  }
  puts $file ""
}

set depth_file [open $reports/placed_worst_paths.txt w]
list_paths $depth_file "All paths" [find_timing_paths -path_delay max -group_path_count 400 -sort_by_slack]
list_paths $depth_file "Register to register" \
  [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -group_path_count 400 -sort_by_slack]
close $depth_file
set register_paths [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -sort_by_slack]
dict set summary register_wns_ps [format %.1f [sta::time_sta_ui [[lindex $register_paths 0] slack]]]

# Summary
set summary_file [open $reports/placed_summary.txt w]
dict for {key value} $summary {
  puts $summary_file "$key $value"
}
foreach failure $failures {
  puts $summary_file "failure $failure"
}
close $summary_file
if {[llength $failures]} {
  error "placed design: [llength $failures] failures, first: [lindex $failures 0]"
}
