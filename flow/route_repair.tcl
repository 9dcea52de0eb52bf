# Repair of the violations that detailed routing leaves
#
# Each net that the router's report names loses its wires and is routed again, with the rest of
# the routing fixed. The ECO runs on the routed database with its filler cells, so the next
# stage reads it in place of the router's own result.

read_db $::env(ODB_IN)
source $::env(PROJECT)/flow/layer_rc.tcl

# Nets in the report
set block [ord::get_db_block]
set report [open $::env(DRC_REPORT)]
set names {}
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
}
close $report
puts "levelgen: [llength $names] nets in the router's violations: $names"

if {[llength $names]} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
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
  detailed_route -output_drc $::env(DRC_REPORT_OUT) -droute_end_iter 64 -verbose 1
}

# Count of violations in a router report
proc violation_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# A repair that ends with more violations than the router left is dropped, and the router's
# database and report stand.
set before [violation_count $::env(DRC_REPORT)]
set after [violation_count $::env(DRC_REPORT_OUT)]
if {[llength $names] && $after > $before} {
  puts "levelgen: the repair left $after violations against the router's $before, so the router's database stands"
  file copy -force $::env(ODB_IN) $::env(ODB_OUT)
  file copy -force $::env(DRC_REPORT) $::env(DRC_REPORT_OUT)
} else {
  puts "levelgen: $before violations before the repair, $after after it"
  write_db $::env(ODB_OUT)
}
