# Clock tree completion: SRAM clocks, constraints on the built tree, and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree nets
# From the clock net down through the tree's buffers and inverters, but not through a clock
# gate, so the register clock's branch is never picked for a macro. A leaf net drives
# registers; its parent is the net one buffer above it.
proc tree_nets {root} {
  set parents [dict create $root ""]
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            dict set parents [[$out getNet] getName] [$net getName]
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        if {[lsearch -exact $leaves [$net getName]] < 0} {
          lappend leaves [$net getName]
        }
      }
    }
  }
  return [list $parents $leaves]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# SRAM clocks
# Each macro gets a clock buffer of its own beside its clock pins, fed from the net two levels
# above the leaf net whose driver stands nearest to the macro. The buffer stands beside the
# leaf's parent buffer, so the macro is clocked about one buffer delay ahead of the registers
# around it, which gives its inputs hold margin without hold buffers. Its own buffer keeps the
# macro pins' load off the tree's nets.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set macros [dict create]
foreach entry $::levelgen_sram_clocks {
  lassign $entry iterm root
  dict lappend macros [[$iterm getInst] getName] $entry
}
set trees [dict create]
dict for {name entries} $macros {
  lassign [lindex $entries 0] first root
  if {![dict exists $trees $root]} {
    dict set trees $root [tree_nets [$block findNet $root]]
  }
  lassign [dict get $trees $root] parents leaves
  set box [$first getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set location [driver_location [$block findNet $leaf]]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root found for $name"
  }
  set source $best
  foreach level {1 2} {
    if {[dict get $parents $source] ne ""} {
      set source [dict get $parents $source]
    }
  }

  regsub -all {[^A-Za-z0-9_]} $name _ base
  set net [odb::dbNet_create $block "${base}_clock"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "${base}_clock_buffer"]
  [$buffer findITerm A] connect [$block findNet $source]
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  set outline [[$first getInst] getBBox]
  if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
    set buffer_x [expr {[$outline xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$outline xMax] + 3 * $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "${base}_clock_buffer"]
  set_dont_touch [get_nets "${base}_clock"]
  puts [format "levelgen: %s clocked from %s through %s_clock_buffer, leaf %s at %.1f um" $name $source $base \
    $best [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Constraints on the built tree
# The port budgets count from the mean clock arrival at the registers, which the SDC finds once
# the tree is marked built.
set ::clock_tree_built 1
source $::env(LEVELGEN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair, setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
