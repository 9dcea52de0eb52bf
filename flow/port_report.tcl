# Stream ports of the south edge: pin to port register, clock arrival there, and port paths among the worst

source flow/load_corner.tcl
set streams {ingest s_ingest_* level m_level_* value m_value_*}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Registers and their clock arrival
# Arrivals follow the sign-off's skew at port registers: the rising edge at the clock pin, midway
# between early and late, against the mean over the rising-edge registers of the clock. Macros
# and cells that drive a clock (the gate and the divider) are not sinks.
set edge [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $::edge}
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [get_property [get_property $cell liberty_cell] is_clock_gate]} {
    continue
  }
  dict set registers [$inst getName] 1
}

set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $registers $name]} {
    continue
  }
  set drives_clock 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    dict set sinks $name [arrival $pin]
  }
}
if {![dict size $sinks]} {
  error "clk reaches no register"
}
set arrivals [dict values $sinks]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

# The SDC takes its port budgets from the sign-off's own mean, and the two must agree.
set signoff_mean [mean_clock_arrival clk]
if {abs($mean - $signoff_mean) > 0.05} {
  error [format "mean clock arrival %.2f ps over %d registers, against %.2f ps in the SDC's port budgets" \
    $mean [dict size $sinks] $signoff_mean]
}

# Tracing
# Buffers and inverters pass a port's net on. A register is also reached through a cell that drives
# nothing but its D pin and passes the port's value when the cell's other inputs allow, which is
# how the load enable or the synchronous reset of an RTL register is mapped onto a plain flop.
set kinds {}
proc kind {inst} {
  set name [$inst getName]
  if {[dict exists $::registers $name]} {
    return register
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $::kinds $master]} {
    set view [get_property [get_cells $name] liberty_cell]
    if {$view eq ""} {
      set kind logic
    } elseif {[get_property $view is_buffer]} {
      set kind buffer
    } elseif {[get_property $view is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
    dict set ::kinds $master $kind
  }
  dict get $::kinds $master
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Net and polarity at the head of a chain of buffers and inverters
proc head {net} {
  set inverted 0
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL" || [kind $inst] ni {buffer inverter}} {
      return [list [$net getName] $inverted]
    }
    if {[kind $inst] eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex [signal_iterms $inst input] 0] getNet]
  }
}

# Whether a cell hands the port's value (head net source) to the D pin of exactly one register,
# for some value of its other inputs. The register's own output, fed back, is one variable and
# every other head net another.
proc input_gate {inst source} {
  set outputs [signal_iterms $inst output]
  if {[llength $outputs] != 1} {
    return NULL
  }
  set net [[lindex $outputs 0] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return NULL
  }
  set register [[lindex $loads 0] getInst]
  if {[kind $register] ne "register"} {
    return NULL
  }
  set state {}
  foreach iterm [signal_iterms $register output] {
    dict set state [[$iterm getNet] getName] [expr {[[$iterm getMTerm] getName] eq "QN"}]
  }

  set master [[$inst getMaster] getName]
  set output [[[lindex $outputs 0] getMTerm] getName]
  set function [get_property [get_lib_pins */$master/$output] function]
  if {$function eq ""} {
    return NULL
  }
  set others {}
  set terms {}
  foreach iterm [signal_iterms $inst input] {
    lassign [head [$iterm getNet]] name inverted
    if {$name eq $source} {
      set term "\$port"
    } elseif {[dict exists $state $name]} {
      set term "\$stored"
      set inverted [expr {$inverted ^ [dict get $state $name]}]
    } else {
      if {![dict exists $others $name]} {
        dict set others $name [dict size $others]
      }
      set term "((\$other >> [dict get $others $name]) & 1)"
    }
    lappend terms [[$iterm getMTerm] getName] [expr {$inverted ? "(!$term)" : $term}]
  }
  set formula [string map {* & + |} $function]
  set formula [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $formula {[dict get $terms &]}]
  if {[catch {subst -nobackslashes -novariables $formula} formula]} {
    return NULL
  }
  for {set other 0} {$other < (1 << [dict size $others])} {incr other} {
    set follows 1
    set inverts 1
    foreach port {0 1} {
      foreach stored {0 1} {
        set value [expr $formula]
        set follows [expr {$follows && $value == $port}]
        set inverts [expr {$inverts && $value != $port}]
      }
    }
    if {$follows || $inverts} {
      return $register
    }
  }
  return NULL
}

# Registers that an input reaches through buffers and inverters, and through their input gates,
# with the buffers and inverters passed
proc input_registers {net} {
  set source [$net getName]
  set found {}
  set stage 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [kind $inst] {
          register {
            lappend found [list $inst $stage buffers]
          }
          buffer - inverter {
            foreach output [signal_iterms $inst output] {
              lappend next [$output getNet]
            }
          }
          logic {
            set register [input_gate $inst $source]
            if {$register ne "NULL"} {
              lappend found [list $register $stage gate]
            }
          }
        }
      }
    }
    set nets $next
    incr stage
  }
  return $found
}

# The register that drives an output through buffers and inverters, if any
proc output_register {net} {
  set stage 0
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return {}
    }
    switch [kind $inst] {
      register {
        return [list [list $inst $stage buffers]]
      }
      logic {
        return {}
      }
    }
    set net [[lindex [signal_iterms $inst input] 0] getNet]
    incr stage
  }
}

proc distance {pin_xy inst} {
  lassign $pin_xy pin_x pin_y
  lassign [centre $inst] x y
  expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

proc edge_of {x y} {
  set box $::die
  set gaps [list S [expr {$y - [$box yMin] / $::dbu}] N [expr {[$box yMax] / $::dbu - $y}] \
    W [expr {$x - [$box xMin] / $::dbu}] E [expr {[$box xMax] / $::dbu - $x}]]
  set edge S
  set least inf
  foreach {side gap} $gaps {
    if {$gap < $least} {
      set edge $side
      set least $gap
    }
  }
  return $edge
}

# Ports
# A port whose net meets logic before any register is given the nearest register of its cone
# instead, marked as reached through logic, and stays out of the arrival figures.
set port_rows {}
dict for {stream pattern} $streams {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set bterm [$block findBTerm $port]
    set placed 0
    if {$bterm ne "NULL"} {
      lassign [$bterm getFirstPinLocation] placed pin_x pin_y
    }
    if {!$placed} {
      error "port $port has no pin location in $::env(ODB)"
    }
    set pin_xy [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "port $port is on no net"
    }
    set direction [string tolower [$bterm getIoType]]
    if {$direction eq "input"} {
      set found [input_registers $net]
    } else {
      set found [output_register $net]
    }

    if {![llength $found]} {
      if {$direction eq "input"} {
        set ends [get_fanout -from [get_ports $port] -endpoints_only -flat]
      } else {
        set ends [get_fanin -to [get_ports $port] -startpoints_only -flat]
      }
      foreach pin $ends {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {[kind $inst] eq "register"} {
          lappend found [list $inst - logic]
        }
      }
      if {![llength $found]} {
        error "port $port reaches no register"
      }
    }

    # Of several registers, the one nearest the pin is the port register.
    set best ""
    foreach entry $found {
      lassign $entry inst stage reach
      set length [distance $pin_xy $inst]
      if {$best eq "" || $length < [lindex $best 3]} {
        set best [list $inst $stage $reach $length]
      }
    }
    lassign $best inst stage reach length
    set name [$inst getName]
    set label [get_full_name [get_cells $name]]
    lassign [centre $inst] x y
    set time [expr {$reach ne "logic" && [dict exists $sinks $name] ? [format %.1f [dict get $sinks $name]] : "-"}]
    lappend port_rows [format "%-20s %-7s %-6s %-4s %9.3f %8.3f %-7s %6s %9s %8.3f %8.3f %9.2f %7s  %s" $port $stream \
      $direction [edge_of {*}$pin_xy] {*}$pin_xy $reach $stage [llength $found] $x $y $length $time $label]
  }
}

# Worst hundred setup paths
# Each path group gives its own worst hundred, one path an endpoint, and the block's hundred are
# the worst of these.
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -sort_by_slack] {
  lappend paths [list [get_property $path slack] $path]
}
if {![llength $paths]} {
  error "no setup path in the $corner corner's timing"
}
set path_rows {}
set rank 0
foreach entry [lrange [lsort -real -index 0 $paths] 0 99] {
  lassign $entry slack path
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set kind [expr {[$start is_top_level_port] ? "from_port" : [$end is_top_level_port] ? "to_port" : "internal"}]
  lappend path_rows [format "%4d %9.2f %-8s %-9s %s %s" [incr rank] $slack \
    [get_full_name [get_property $path endpoint_clock]] $kind [get_full_name $start] [get_full_name $end]]
}

# Report
set file [open $::env(REPORT) w]
puts $file "Stream ports at the $corner corner ($process), functional mode"
puts $file [join $sources \n]
puts $file "Arrivals are those of the rising edge, midway between early and late, as the sign-off reads them."
puts $file ""
puts $file "Clock arrival (ps)"
puts $file [format "%-6s %9s %9s %13s" clock registers mean signoff_mean]
puts $file [format "%-6s %9d %9.2f %13.2f" clk [dict size $sinks] $mean $signoff_mean]
puts $file ""
puts $file "Ports (um, ps)"
puts $file [format "%-20s %-7s %-6s %-4s %9s %8s %-7s %6s %9s %8s %8s %9s %7s  %s" port stream dir edge pin_x pin_y \
  reach stages registers reg_x reg_y distance arrival register]
puts $file [join $port_rows \n]
puts $file ""
puts $file "Setup paths, the worst [llength $path_rows] (ps)"
puts $file [format "%4s %9s %-8s %-9s %s %s" rank slack clock kind startpoint endpoint]
puts $file [join $path_rows \n]
close $file
