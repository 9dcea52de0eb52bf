# SLVT cells through the flow's stage databases, by step, kind, origin and unit

set results $::env(RESULTS)
set stages {1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 4_1_cts 5_1_grt
  5_2_route 5_3_fillcell 5_4_route_repair 6_final}
set kinds {buffer inverter hold logic register}

# Standard cells
# Tie cells count as standard cells, as they do in the sign-off's share. Fillers, taps and
# macros do not.
proc load {stage} {
  ord::clear
  read_db $::results/$stage.odb
}

proc standard_cells {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      dict set masters [$inst getName] [$master getName]
    }
  }
  return $masters
}

proc slvt {master} {
  string match *_ASAP7_75t_SL $master
}

proc sequential {master} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} $master
}

proc kind {master} {
  switch -glob -- $master {
    BUF* {return buffer}
    INV* {return inverter}
    HB* {return hold}
    default {return [expr {[sequential $master] ? "register" : "logic"}]}
  }
}

# Cells that a port reaches through combinational cells, up to the registers, gates and macros
proc fanout_cone {port} {
  set block [ord::get_db_block]
  set cone [dict create]
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [dict exists $cone [$inst getName]] || [$master isBlock] ||
          [sequential [$master getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cone
}

# Repair cells are named by a prefix and a serial number. Synthesis numbers its own unnamed
# cells (_075494_), which show here as the prefix "_".
proc prefix {name} {
  if {[regexp {^([A-Za-z_]*?)_?[0-9]} $name -> head]} {
    return [expr {$head eq "" ? "_" : $head}]
  }
  return $name
}

proc count_of {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

proc show {format rows} {
  foreach row $rows {
    puts [format $format {*}$row]
  }
  puts ""
}

# Stage by stage
set previous {}
set history {}
set stage_rows {}
set change_rows {}
set prefix_rows {}
foreach stage $stages {
  load $stage
  set masters [standard_cells]
  set scan [fanout_cone scan_en]
  dict set history $stage $masters
  if {$stage eq "6_final"} {
    set final_scan $scan
  }

  set count [dict create]
  dict for {name master} $masters {
    dict incr count total
    if {[dict exists $scan $name]} {
      dict incr count scan
    }
    if {[slvt $master]} {
      dict incr count slvt
      dict incr count [kind $master]
      if {[dict exists $scan $name]} {
        dict incr count scan_slvt
      }
    }
  }
  set total [count_of $count total]
  set number [count_of $count slvt]
  set row [list $stage $total $number [format %.2f%% [expr {100.0 * $number / $total}]]]
  foreach kind $kinds {
    lappend row [count_of $count $kind]
  }
  lappend row [count_of $count scan] [count_of $count scan_slvt]
  lappend stage_rows $row

  # Against the stage before
  if {$stage ne [lindex $stages 0]} {
    set change [dict create]
    set prefixes [dict create]
    dict for {name master} $masters {
      if {![slvt $master]} {
        continue
      }
      if {![dict exists $previous $name]} {
        dict incr change inserted
        dict incr prefixes [prefix $name]
      } elseif {![slvt [dict get $previous $name]]} {
        dict incr change [string index [dict get $previous $name] end]
      }
    }
    dict for {name master} $previous {
      if {![slvt $master]} {
        continue
      }
      if {![dict exists $masters $name]} {
        dict incr change removed
      } elseif {![slvt [dict get $masters $name]]} {
        dict incr change swapped_out
      }
    }
    lappend change_rows [list $stage {*}[lmap key {R L inserted swapped_out removed} {count_of $change $key}]]
    dict for {head number} $prefixes {
      lappend prefix_rows [list $stage $head $number]
    }
  }
  set previous $masters
}

puts "SLVT cells by stage and kind, and the scan_en tree"
show "%-18s %6s %5s %6s %6s %8s %4s %5s %8s %9s %9s" [list \
  {stage cells SLVT share buffer inverter hold logic register {scan tree} {tree SLVT}} {*}$stage_rows]

puts "SLVT cells against the stage before"
show "%-18s %8s %8s %8s %10s %7s" [list \
  {stage {R to SL} {L to SL} inserted {SL to R/L} removed} {*}$change_rows]

puts "Inserted SLVT cells by name prefix"
show "%-18s %-9s %5s" [list {stage prefix cells} {*}$prefix_rows]

# Origin of the routed SLVT cells
# Each cell is traced back to the stage from which it stayed SLVT. It was swapped there if the
# stage before held it at another threshold, and inserted if that stage did not hold it.
set final [dict get $history 6_final]
set origins [dict create]
dict for {name master} $final {
  if {![slvt $master]} {
    continue
  }
  set origin [lindex $stages 0]
  set how synthesis
  for {set index [expr {[llength $stages] - 1}]} {$index > 0} {incr index -1} {
    set before [dict get $history [lindex $stages [expr {$index - 1}]]]
    if {![dict exists $before $name] || ![slvt [dict get $before $name]]} {
      set origin [lindex $stages $index]
      set how [expr {[dict exists $before $name] ? "swapped" : "inserted"}]
      break
    }
  }
  dict incr origins "$origin $how [kind $master]"
  dict incr origins "$origin $how all"
  if {[dict exists $final_scan $name]} {
    dict incr origins "$origin $how scan"
  }
}
set origin_rows {}
foreach stage $stages {
  foreach how {synthesis swapped inserted} {
    if {[count_of $origins "$stage $how all"]} {
      lappend origin_rows [list $stage $how {*}[lmap key [list all {*}$kinds scan] {
        count_of $origins "$stage $how $key"
      }]]
    }
  }
}
puts "Routed SLVT cells by the stage that made them SLVT"
show "%-18s %-9s %5s %6s %8s %4s %5s %8s %9s" [list \
  {stage how SLVT buffer inverter hold logic register {scan tree}} {*}$origin_rows]

# Units
# A cell named inside a unit (u_value_compactor.) belongs to it. Every other cell, the repair
# cells and synthesis's numbered cells alike, takes the unit that most of the cells it drives
# belong to, or failing those, the unit of the cells that drive it. Macros count as named cells.
# The passes repeat until one assigns no cell, so a chain of repair cells takes the unit at its
# far end.
proc cell_units {} {
  set units [dict create]
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set dot [string first . $name]
    if {$dot > 0} {
      dict set units $name [string range $name 0 [expr {$dot - 1}]]
    } elseif {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      lappend open $inst
    }
  }

  set neighbours [dict create]
  foreach inst $open {
    set loads {}
    set drivers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {$output && [$other isInputSignal]} {
          lappend loads [[$other getInst] getName]
        } elseif {!$output && [$other isOutputSignal]} {
          lappend drivers [[$other getInst] getName]
        }
      }
    }
    dict set neighbours [$inst getName] [list $loads $drivers]
  }

  set assigned 1
  while {$assigned} {
    set found [dict create]
    dict for {name pair} $neighbours {
      foreach side $pair {
        set votes [dict create]
        foreach other $side {
          if {[dict exists $units $other]} {
            dict incr votes [dict get $units $other]
          }
        }
        if {[dict size $votes]} {
          set best ""
          dict for {unit number} $votes {
            if {$best eq "" || $number > [dict get $votes $best]} {
              set best $unit
            }
          }
          dict set found $name $best
          break
        }
      }
    }
    dict for {name unit} $found {
      dict set units $name $unit
      dict unset neighbours $name
    }
    set assigned [dict size $found]
  }
  return [list $units [dict size $neighbours]]
}

proc unit_counts {masters units scan} {
  set counts [dict create]
  dict for {name master} $masters {
    set unit none
    if {[dict exists $units $name]} {
      set unit [dict get $units $name]
    }
    dict incr counts "$unit cells"
    if {[slvt $master]} {
      dict incr counts "$unit slvt"
      if {[string first . $name] < 0} {
        dict incr counts "$unit attributed"
      }
      if {[dict exists $scan $name]} {
        dict incr counts "$unit scan"
      }
    }
  }
  return $counts
}

load 1_synth
lassign [cell_units] units left
set synthesis [unit_counts [dict get $history 1_synth] $units {}]
puts "Synthesis: $left cells reach no unit"

load 6_final
lassign [cell_units] units left
set routed [unit_counts $final $units $final_scan]
puts "Routed: $left cells reach no unit"
puts ""

set unit_rows {}
foreach unit [lsort -unique [lmap key [dict keys $routed] {lindex $key 0}]] {
  set cells [count_of $routed "$unit cells"]
  set number [count_of $routed "$unit slvt"]
  lappend unit_rows [list $unit $cells $number [format %.2f%% [expr {100.0 * $number / $cells}]] \
    [count_of $routed "$unit attributed"] [count_of $routed "$unit scan"] \
    [count_of $synthesis "$unit cells"] [count_of $synthesis "$unit slvt"]]
}
set unit_rows [lsort -integer -decreasing -index 2 $unit_rows]
puts "SLVT cells by unit, routed (6_final) and synthesized (1_synth)"
show "%-20s %6s %5s %6s %10s %9s %11s %10s" [list \
  {unit cells SLVT share attributed {scan tree} {synth cells} {synth SLVT}} {*}$unit_rows]
