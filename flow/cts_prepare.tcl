# Clock tree preparation

# SRAM clock pins
# The macros come off the tree before it is built, or the builder balances them with the
# registers. cts_finish.tcl hangs each one back a level above the registers beside it.
set block [ord::get_db_block]
set ::levelgen_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no net on its clock pin [[$iterm getMTerm] getName]"
    }
    lappend ::levelgen_sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::levelgen_sram_clocks] != 21} {
  error "expected 21 SRAM clock pins, found [llength $::levelgen_sram_clocks]"
}
puts "levelgen: [llength $::levelgen_sram_clocks] SRAM clock pins taken off the clock net"

# Clock gates
# Each gate moves to the centroid of the registers that it clocks, so that its subtree starts
# where its loads are and is balanced from there. Placement puts a gate by its enable logic, which
# left some of them 20 um or more away from their registers (runs/clock_02.rst).
set dbu [$block getDbUnitsPerMicron]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] drives nothing"
  }
  set x_sum 0.0
  set y_sum 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {!$sinks} {
    error "clock gate [$inst getName] clocks no register"
  }
  set box [$inst getBBox]
  set x [expr {round($x_sum / $sinks - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($y_sum / $sinks - ([$box yMax] - [$box yMin]) / 2.0)}]
  set distance [expr {$distance + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
puts [format "levelgen: %d clock gates moved to the centroids of their registers, %.1f um on average" \
  $moved [expr {$moved ? $distance / $moved / $dbu : 0.0}]]
