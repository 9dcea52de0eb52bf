# Setup and hold of one mode at one corner, with the port budgets of every port group

source flow/load_corner.tcl
set mode $::env(TIMING_MODE)
set paths 5

# Port groups
# Every port but the clock and the supplies belongs to exactly one group, so a new port cannot
# go unreported.
set port_groups {
  ingest    {s_ingest_*}
  level     {m_level_*}
  value     {m_value_*}
  register  {s_axil_*}
  interrupt {irq}
  control   {cfg_phase rst_n test_mode scan_en scan_in* scan_out*}
}
set grouped {}
dict for {group patterns} $port_groups {
  foreach port [get_ports -quiet $patterns] {
    dict lappend grouped [get_full_name $port] $group
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$name eq "clk" || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} {
    continue
  }
  set groups [expr {[dict exists $grouped $name] ? [dict get $grouped $name] : {}}]
  if {[llength $groups] != 1} {
    error "port $name is in [llength $groups] port groups"
  }
}

# Path text of a timing report, and the numbers read from it
proc path_report {arguments} {
  with_output_to_variable text {report_checks {*}$arguments -format full_clock_expanded -digits 2}
  return $text
}

proc path_slack {text what} {
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "$what: no slack in the path report"
  }
  return $slack
}

# Worst path from a group's inputs or to its outputs: port, clock, external delay and slack
proc port_path {ports direction delay what} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set text [path_report [list $option $ports -path_delay $delay]]
  if {[regexp {No paths found} $text]} {
    return [list {} $text]
  }
  set side [expr {$direction eq "input" ? "Startpoint" : "Endpoint"}]
  if {![regexp -line "^$side: (\\S+) \\(\\S+ port clocked by (\\S+)\\)" $text -> port clock]} {
    error "$what: no port $side in the path report"
  }
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+(\[\\^v\]\\s+)?$direction external delay" $text -> external]} {
    error "$what: no $direction external delay in the path report"
  }
  set slack [path_slack $text $what]
  return [list [list $port $clock [expr {abs($external)}] $slack] $text]
}

set budget_rows {}
set port_texts {}
dict for {group patterns} $port_groups {
  foreach direction {input output} {
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if {![llength $ports]} {
      continue
    }
    set clocks {}
    set found {}
    foreach delay {max min} {
      lassign [port_path $ports $direction $delay "$group $direction $delay"] path text
      lappend port_texts "$group ${direction}s, $delay\n$text"
      if {![llength $path]} {
        lappend found - - -
        continue
      }
      lassign $path port clock external slack
      lappend clocks $clock
      lappend found [format %.1f $external] [format %.2f $slack] $port
    }
    set clock [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
    lassign $found max_delay setup setup_port min_delay hold hold_port
    lappend budget_rows [format "%-9s %-9s %5d %-8s %9s %9s %11s %-24s %11s %s" $group $direction [llength $ports] \
      $clock $max_delay $min_delay $setup $setup_port $hold $hold_port]
  }
}

# Worst slack of each path group
proc group_slacks {delay} {
  with_output_to_variable text {report_checks -path_delay $delay -format end -group_path_count 1 -digits 2}
  set found {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+_delay/\S+ group (.+)$} $line -> name]} {
      set group $name
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      dict set found $group $slack
      set group ""
    }
  }
  if {![dict size $found]} {
    error "the $delay endpoint report names no path group"
  }
  return $found
}
set setup_groups [group_slacks max]
set hold_groups [group_slacks min]
set group_rows {}
foreach group [lsort -unique [concat [dict keys $setup_groups] [dict keys $hold_groups]]] {
  set setup [expr {[dict exists $setup_groups $group] ? [dict get $setup_groups $group] : "-"}]
  set hold [expr {[dict exists $hold_groups $group] ? [dict get $hold_groups $group] : "-"}]
  lappend group_rows [format "%-14s %11s %11s" [string map {" " _} $group] $setup $hold]
}

# Worst paths
set setup_text [path_report [list -path_delay max -group_path_count $paths]]
set hold_text [path_report [list -path_delay min -group_path_count $paths]]
path_slack $setup_text "setup paths"
path_slack $hold_text "hold paths"

set summary_rows {}
foreach {check delay} {setup max hold min} {
  lappend summary_rows [format "%-6s %11.2f %14.2f %10d" $check [worst_slack -$delay] \
    [total_negative_slack -$delay] [sta::endpoint_violation_count $delay]]
}

# Report
set file [open $::env(REPORT) w]
puts $file "Timing of the $mode mode at the $corner corner ($process)"
puts $file [join $sources \n]
puts $file ""
puts $file "Summary (ps)"
puts $file [format "%-6s %11s %14s %10s" check worst_slack total_negative violating]
puts $file [join $summary_rows \n]
puts $file ""
puts $file "Path groups (ps)"
puts $file [format "%-14s %11s %11s" group setup_slack hold_slack]
puts $file [join $group_rows \n]
puts $file ""
puts $file "Port budgets (ps)"
puts $file [format "%-9s %-9s %5s %-8s %9s %9s %11s %-24s %11s %s" group direction ports clock max_delay min_delay \
  setup_slack setup_port hold_slack hold_port]
puts $file [join $budget_rows \n]
puts $file ""
puts $file "Setup paths, the worst $paths of each path group"
puts $file $setup_text
puts $file "Hold paths, the worst $paths of each path group"
puts $file $hold_text
puts $file "Port paths, the worst of each group and direction"
puts $file [join $port_texts \n]
close $file
