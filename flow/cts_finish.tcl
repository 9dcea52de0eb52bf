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
# Each macro gets a clock buffer of its own beside its clock pins, so the macro pins' load stays
# off the tree's nets. The buffer taps the branch of the leaf net whose driver stands nearest to
# the macro, at the level (one to three buffers above that leaf) whose late arrival at SS puts the
# macro's clock closest to sram_lead ps ahead of the leaf's registers. The lead gives the macro
# inputs, which need 50 ps of hold, their margin without hold buffers. Setup out of the macros
# has over 300 ps to spare, so only setup into them pays for it.
set sram_lead 30.0
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]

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
  foreach level {1 2 3} {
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
  set buffer [odb::dbInst_create $block $buffer_master "${base}_clock_buffer"]
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  [$buffer findITerm Y] connect $net
  set outline [[$first getInst] getBBox]
  if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
    set buffer_x [expr {[$outline xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$outline xMax] + 3 * $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED

  # Try each tap and keep the one nearest the lead
  set clock_pin $name/[[$first getMTerm] getName]
  set registers [leaf_arrival [$block findNet $best]]
  set chosen ""
  set chosen_lead 0
  foreach tap $taps {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$block findNet $tap]
    estimate_parasitics -placement
    set lead [expr {$registers - [late_arrival $clock_pin]}]
    if {$chosen eq "" || abs($lead - $sram_lead) < abs($chosen_lead - $sram_lead)} {
      set chosen $tap
      set chosen_lead $lead
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [$block findNet $chosen]
  set_dont_touch [get_cells "${base}_clock_buffer"]
  set_dont_touch [get_nets "${base}_clock"]
  puts [format "levelgen: %s clocked from %s through %s_clock_buffer, leaf %s at %.1f um, %.1f ps ahead at SS" \
    $name $chosen $base $best [expr {double($best_distance) / $dbu}] $chosen_lead]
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
