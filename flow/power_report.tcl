# Power of the workload run on the routed block, by group and by macro

source flow/load_corner.tcl

# Window of the run
set window {}
if {![file isfile $::env(WINDOW)]} {
  error "window $::env(WINDOW) cannot be read"
}
set handle [open $::env(WINDOW)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    dict set window {*}$line
  }
}
close $handle
foreach key {start_cycle end_cycle cycles} {
  if {![dict exists $window $key]} {
    error "window $::env(WINDOW) has no $key"
  }
}

# Activity file
set saif $::env(SAIF)
set scope $::env(SAIF_SCOPE)
if {![file isfile $saif]} {
  error "activity file $saif cannot be read"
}
set handle [open $saif]
set text [read $handle]
close $handle
if {![regexp {\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $text -> scale_number scale_unit]} {
  error "activity file $saif has no TIMESCALE"
}
if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || !$duration} {
  error "activity file $saif has no DURATION"
}
set seconds [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $scale_unit]
set duration_ui [sta::time_sta_ui [expr {$duration * $scale_number * $seconds}]]

# Activity of the macros' pins and the ports
if {[catch {with_output_to_variable message {read_saif -scope $scope $saif}} error_text]} {
  error "read_saif cannot read $saif: $error_text"
}
if {![regexp {Annotated (\d+) pin activities} $message -> saif_pins] || !$saif_pins} {
  error "read_saif annotated no pins from $saif under $scope: [string trim $message]"
}

# Activity of every other pin
# The simulator writes one entry for each net of the flat netlist, and read_saif matches only the
# pins of instances, so each net's activity is given to the pins on it.
set wanted [concat [split $scope /] NET]
set stack {}
set nets {}
set number 0
foreach line [split $text \n] {
  incr number
  set line [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
    lappend stack [regsub -all {\\(.)} $name {\1}]
  } elseif {$line eq "(NET"} {
    lappend stack NET
  } elseif {$line eq ")"} {
    set stack [lrange $stack 0 end-1]
  } elseif {$stack eq $wanted} {
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
      error "activity file $saif line $number: unparsed net $line"
    }
    dict set nets [regsub -all {\\(.)} $name {\1}] [list $toggles $high $low]
  }
}
if {![dict size $nets]} {
  error "activity file $saif has no nets under $scope"
}

set by_activity {}
set missing {}
set unknown 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  set db_net [$block findNet $name]
  if {$db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets $name]} {
    lappend missing $name
    continue
  }
  dict lappend by_activity [dict get $nets $name] $net
}
if {[llength $missing]} {
  error "activity file $saif has no entry for [llength $missing] nets, such as [lrange $missing 0 4]"
}
dict for {activity list} $by_activity {
  lassign $activity toggles high low
  set pins [get_pins -quiet -of_objects $list]
  if {![llength $pins]} {
    continue
  }
  if {$high + $low == 0} {
    incr unknown [llength $list]
    set duty 0.5
  } else {
    set duty [expr {double($high) / ($high + $low)}]
  }
  set_power_activity -pins $pins -density [expr {$toggles / $duration_ui}] -duty $duty
}

with_output_to_variable annotation {report_activity_annotation}
if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  error "no count of unannotated pins in the activity report: [string trim $annotation]"
}
if {$unannotated} {
  error "$unannotated pins have no activity of their own"
}

# Power by group and by macro
with_output_to_variable power_text {report_power -digits 4}
set groups {}
foreach {label row} {Sequential registers Combinational logic Clock clock_network Macro macros Pad pads Total total} {
  if {![regexp -line "^$label\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_text -> internal switching leakage total]} {
    error "no $label row in the power report"
  }
  dict set groups $row [list $internal $switching $leakage $total]
}
set whole [lindex [dict get $groups total] 3]
if {!($whole > 0)} {
  error "the power report gives a total of $whole W"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macro_rows {}
set macro_text ""
if {[llength $macros]} {
  with_output_to_variable macro_text {report_power -instances [get_cells $macros] -digits 4}
}
foreach name [lsort $macros] {
  if {![regexp -line "^\\s*(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+[string map {. \\.} $name]$" $macro_text -> \
      internal switching leakage total]} {
    error "no row for macro $name in the instance power report"
  }
  lappend macro_rows [format "%-34s %-20s %9.3f %9.3f %9.3f %9.3f" $name [[[$block findInst $name] getMaster] getName] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}

# Report
set period [get_property [get_clocks clk] period]
set file [open $::env(REPORT) w]
puts $file "Power of the workload at the $corner corner ($process), functional mode"
puts $file [join $sources \n]
puts $file "activity    $saif"
puts $file [format "window      cycles %d to %d of the run, %d cycles of clk at %.0f ps" \
  [dict get $window start_cycle] [dict get $window end_cycle] [dict get $window cycles] $period]
puts $file "pins        $saif_pins from the macros and ports, the rest from their nets, none without"
puts $file "unknown     $unknown nets unknown over the whole window, taken at half duty"
puts $file ""
puts $file "Groups (mW)"
puts $file [format "%-14s %9s %9s %9s %9s %6s" group internal switching leakage total share]
dict for {row values} $groups {
  lassign $values internal switching leakage total
  puts $file [format "%-14s %9.3f %9.3f %9.3f %9.3f %6.1f" $row [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100 * $total / $whole}]]
}
puts $file ""
puts $file "Macros (mW)"
puts $file [format "%-34s %-20s %9s %9s %9s %9s" instance master internal switching leakage total]
puts $file [join $macro_rows \n]
puts $file ""
puts $file "Power report"
puts $file [string trim $power_text]
close $file
