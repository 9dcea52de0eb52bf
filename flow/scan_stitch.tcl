# Scan chains, stitched by location

# The flops of each clock are taken in a serpentine over bands of ten rows, and the whole order
# is cut into SCAN_CHAINS chains of equal length. A chain runs from scan_in[k] through the scan
# inputs of its flops to scan_out[k], one buffer at each port. ASAP7's scan flops have only QN,
# so every stage inverts, which the shift test takes into account.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {10 * 0.27 * $dbu}]

# Flops by clock
# A chain changes clock at most once, where the order passes from one clock's flops to the next.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF(H|L)x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops "$edge [$clock getName]" [list $row $key $inst]
}

set order {}
foreach domain [lsort [dict keys $flops]] {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $domain]]] {
    lappend order [lindex $entry 2]
  }
}

# A chain never ends on the first stage of a synchronizer, a flop that samples an input port,
# since the crossing check takes the scan output buffer for a second reader of that stage.
proc samples_port {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Port buffers
proc port_buffer {block name input output} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Output ports and cell inputs on a net
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Removes a cell and then each driver before it that is left driving nothing, such as the tie
# cell and port buffer of a constant output.
proc drop_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[loads $net] == 0} {
      foreach iterm [$net getITerms] {
        drop_driver [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch
set count [llength $order]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $order $first $last]
  if {[samples_port [lindex $members end]]} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }

  # scan_in[k] to the first flop
  set input_net [port_net $block "scan_in\[$chain\]"]
  set inner [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set buffer [port_buffer $block "scan_in_buffer_$chain" $input_net $inner]
  set head [[lindex $members 0] getBBox]
  place_near $buffer [$head xMin] [$head yMin]
  [[lindex $members 0] findITerm SI] connect $inner

  # Flop to flop
  set previous [lindex $members 0]
  foreach flop [lrange $members 1 end] {
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $flop
  }

  # The last flop to scan_out[k], which the RTL ties low
  # The tie net can also feed other constant outputs (s_axil_bresp, say) once placement has
  # removed the buffers between them, so the port moves to a net of its own and the tie stays
  # for as long as something else reads it. A tie net that stays is renamed, since a netlist
  # written from the DEF would read its old name, scan_out[k], as the port.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  set output_net [odb::dbNet_create $block "scan_chain_out\[$chain\]"]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $output_net
  if {$tie_net ne "NULL" && [loads $tie_net] == 0} {
    foreach iterm [$tie_net getITerms] {
      drop_driver [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net ne "NULL"} {
    $tie_net rename "tie_low_$chain"
  }
  set buffer [port_buffer $block "scan_out_buffer_$chain" [[$previous findITerm QN] getNet] $output_net]
  set tail [$previous getBBox]
  place_near $buffer [$tail xMin] [$tail yMin]

  puts $report "chain $chain [llength $members] [join [lmap flop $members {$flop getName}] { }]"
}
close $report
global_connect

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
}
puts "scan: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
