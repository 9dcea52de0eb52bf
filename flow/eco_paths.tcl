# Paths through the engineering change's new cells at one corner, with the routed parasitics
# The worst setup and hold path through each new cell's output, and the full worst path of each kind.

source $::env(PROJECT)/flow/load_corner.tcl

set new_cells {}
set changes [open $::env(CHANGES)]
foreach line [split [read $changes] "\n"] {
  if {[regexp {^cell (\S+) } $line -> name]} {
    lappend new_cells $name
  }
}
close $changes
if {![llength $new_cells]} {
  error "$::env(CHANGES) lists no new cell"
}

set report [open $::env(REPORT) w]
puts $report "corner $corner, [join $sources {, }]"
puts $report [format "%-48s %12s %12s" cell "setup (ps)" "hold (ps)"]
set outputs {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new cell $name is not in the database"
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  if {$output eq ""} {
    error "new cell $name has no output"
  }
  lappend outputs $output
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $output -path_delay $delay] 0]
    lappend slacks [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
  }
  puts $report [format "%-48s %12s %12s" $name {*}$slacks]
}
close $report

foreach delay {max min} {
  report_checks -through $outputs -path_delay $delay -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
}
