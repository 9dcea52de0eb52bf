# Repair of the violations that detailed routing leaves
#
# Each net that the router's report names loses its wires and is routed again, with the rest of
# the routing fixed. A round that leaves violations is followed by another, up to three, which
# also reroutes the nets of the standard cells within 1 um of each violation, since a net that
# meets a macro's supply bar can often only move once its neighbours do. The best database
# stands. The ECO runs on the routed database with its filler cells, so the next stage reads it
# in place of the router's own result.

read_db $::env(ODB_IN)
source $::env(PROJECT)/flow/layer_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets and boxes in a report
proc report_nets {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

proc report_boxes {path} {
  set boxes {}
  set file [open $path]
  set number {(-?[\d.]+)}
  foreach line [split [read $file] "\n"] {
    if {[regexp "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\)" $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}

proc violation_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Signal nets of the standard cells within reach of the boxes
proc neighbour_nets {boxes reach} {
  set names {}
  set dbu [$::block getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    foreach area $boxes {
      lassign $area bx0 by0 bx1 by1
      if {$x1 < $bx0 - $reach || $x0 > $bx1 + $reach || $y1 < $by0 - $reach || $y0 > $by1 + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} &&
            [lsearch -exact $names [$net getName]] < 0} {
          lappend names [$net getName]
        }
      }
      break
    }
  }
  return $names
}

proc reroute {names report} {
  global_route -start_incremental
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the router's report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

# Rounds
set before [violation_count $::env(DRC_REPORT)]
set best $before
set report $::env(DRC_REPORT)
file copy -force $::env(DRC_REPORT) $::env(DRC_REPORT_OUT)
write_db $::env(ODB_OUT)
for {set round 1} {$round <= 3 && $best > 0} {incr round} {
  set names [report_nets $report]
  if {$round > 1} {
    foreach name [neighbour_nets [report_boxes $report] 1.0] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  puts "levelgen: round $round reroutes [llength $names] nets"
  set report [file rootname $::env(DRC_REPORT_OUT)]_round$round.rpt
  reroute $names $report
  set count [violation_count $report]
  puts "levelgen: round $round leaves $count violations"
  if {$count >= $best} {
    break
  }
  set best $count
  write_db $::env(ODB_OUT)
  file copy -force $report $::env(DRC_REPORT_OUT)
}
puts "levelgen: $before violations before the repair, $best after it"
