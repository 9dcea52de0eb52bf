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

# Constraints on the built tree
# The port budgets count from the mean clock arrival at the registers, which the SDC finds once
# the tree is marked built.
set ::clock_tree_built 1
source $::env(LEVELGEN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# Each macro gets a branch of its own, tapped from the tree one to five buffers above the leaf net
# whose driver stands nearest to the macro, at the level that puts its clock nearest sram_lead ps
# ahead of that leaf's registers at SS. Up to two extra repeaters and the buffers' threshold give
# finer steps than a level. The lead gives the macro inputs, which need 50 ps of hold, their
# margin without hold buffers, and setup into the macros pays for it. The branch starts beside
# the tapped net's driver and has a repeater every sram_spacing um, so the long wire to the macro
# loads no tree net (a 60 um stub had made the subtree under its tap 15 ps late) and the branch's
# delay is mostly cells, which keeps the lead at FF.
set sram_lead 30.0
set sram_spacing 60.0
set buffer_masters {}
foreach threshold {SL L R} {
  lappend buffer_masters [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$threshold]
}

proc late_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc leaf_arrival {net} {
  set values {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]} {
      lappend values [late_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Buffers from the tapped net's driver to the point beside the clock pins, evenly spaced, the
# last one driving the macro's net
proc build_branch {base tap macro_net end_x end_y master spacing extra} {
  set block [ord::get_db_block]
  lassign [driver_location [$block findNet $tap]] x y
  set length [expr {abs($end_x - $x) + abs($end_y - $y)}]
  set count [expr {1 + $extra + int(ceil($length / ($spacing * [$block getDbUnitsPerMicron])))}]
  set input [$block findNet $tap]
  set cells {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {$count == 1 ? 1.0 : ($index - 1) / double($count - 1)}]
    if {$index == $count} {
      set cell_name "${base}_clock_buffer"
      set output $macro_net
    } else {
      set cell_name "${base}_clock_repeater_$index"
      set output [odb::dbNet_create $block "${base}_clock_$index"]
      $output setSigType CLOCK
    }
    set cell [odb::dbInst_create $block $master $cell_name]
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    $cell setLocation [expr {round($x + $fraction * ($end_x - $x))}] [expr {round($y + $fraction * ($end_y - $y))}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set input $output
  }
  return $cells
}

proc remove_branch {cells} {
  foreach cell [lrange $cells 0 end-1] {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy [lindex $cells end]
}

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
  set taps {}
  set source $best
  foreach level {1 2 3 4 5} {
    if {[dict get $parents $source] eq ""} {
      break
    }
    set source [dict get $parents $source]
    lappend taps $source
  }
  if {![llength $taps]} {
    error "the leaf net $best of $name has no buffer above it"
  }

  regsub -all {[^A-Za-z0-9_]} $name _ base
  set net [odb::dbNet_create $block "${base}_clock"]
  $net setSigType CLOCK
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  set outline [[$first getInst] getBBox]
  if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
    set end_x [expr {[$outline xMin] - 3 * $dbu}]
  } else {
    set end_x [expr {[$outline xMax] + 3 * $dbu}]
  }

  # Try each tap and keep the one nearest the lead
  set clock_pin $name/[[$first getMTerm] getName]
  set registers [leaf_arrival [$block findNet $best]]
  set chosen ""
  set chosen_lead 0
  foreach tap $taps {
    set options {}
    foreach extra {0 1 2} {
      foreach master $buffer_masters {
        lappend options [list $extra $master]
      }
    }
    foreach option $options {
      lassign $option extra master
      set cells [build_branch $base $tap $net $end_x $y $master $sram_spacing $extra]
      estimate_parasitics -placement
      set lead [expr {$registers - [late_arrival $clock_pin]}]
      remove_branch $cells
      if {$chosen eq "" || abs($lead - $sram_lead) < abs($chosen_lead - $sram_lead)} {
        set chosen [list $tap $extra $master]
        set chosen_lead $lead
      }
      if {$lead < $sram_lead} {
        break
      }
    }
  }
  lassign $chosen tap extra master
  set cells [build_branch $base $tap $net $end_x $y $master $sram_spacing $extra]
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
    set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
  }
  puts [format "levelgen: %s clocked from %s through %d buffers, leaf %s at %.1f um, %.1f ps ahead at SS" \
    $name $tap [llength $cells] $best [expr {double($best_distance) / $dbu}] $chosen_lead]
}
detailed_placement

# The port budgets follow the mean clock arrival, so the SDC is read again with the macros on
# the tree.
source $::env(LEVELGEN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair, setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
