# Release 1.2 engineering change on release 1.1's routed block: CTRL.clear_counters and ID 0x4C47_0101
#
# The netlist is edited in place. The counter reset branch is split off the register block's local
# reset register, the clear's two scan flops and their gates are added, and the ID's revision bit
# joins read data bit 0. Every 1.1 cell keeps its place while the new cells are legalized next to
# their loads, and only nets whose pins changed are routed again. The patched RTL's synthesized
# netlist is the reference that equivalence compares with, and its register names are used here.

# Libraries, both corners
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $::env(ODB_IN)
source $::env(PROJECT)/flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Netlist helpers
# Each edit goes through these, so that the nets whose pins change and the new cells are known
# afterwards.
set touched_nets {}
set new_cells {}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets [$net getName]] < 0} {
    lappend ::touched_nets [$net getName]
  }
}

proc new_cell {name master} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "master $master is not in the libraries"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} {
    error "cell $name cannot be created"
  }
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name cannot be created"
  }
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The net after an input port's buffer, where the block's logic takes the port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  return $net
}

# Registers that a pin's logic reaches, through any number of gates
proc reached_registers {inst} {
  set seen [dict create]
  set registers {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      if {[is_register $current]} {
        lappend registers [$current getName]
        continue
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend next [$load getInst]
            }
          }
        }
      }
    }
    set front $next
  }
  return $registers
}

# Scan successor: the register whose scan input a register's output reaches through repeaters
proc scan_successor {inst} {
  set net [output_net $inst]
  while 1 {
    set repeater ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[is_repeater [$iterm getInst]]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq ""} {
      error "no scan input follows [$inst getName]"
    }
    set net [output_net $repeater]
  }
}

# A clock leaf must come from the clock port through repeaters alone, never through a clock gate
# or the clk_cfg divider.
proc clock_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    if {![is_repeater $driver]} {
      return [$driver getName]
    }
    set net [pin_net $driver A]
  }
}

# Register block cells
set local_reset [cell {u_axil_regs.clear_q$_DFF_P_}]
set toggle [cell {u_axil_regs.command_toggle_q$_DFFE_PP_}]
set seen [cell {u_axil_regs.command_seen_q$_DFF_P_}]
set soft_reset_write [cell {u_axil_regs.soft_reset_write_q$_DFFE_PP_}]
set read_ready [cell {u_axil_regs.arready_q$_DFFE_PP_}]
set read_data [cell {u_axil_regs.rdata_q[0]$_DFFE_PP_}]
set cfg_release [cell {u_reset_pipeline.cfg_release_q$_DFF_P_}]
set scan_enable [pin_net $local_reset SE]

# Every flop stores the RTL's value and drives its complement from QN, so the local reset
# register's output is active low.
set reset_branch [output_net $local_reset]

# Counter reset branch
# Each pin under the local reset register's repeaters is sorted by the registers that it reaches.
# Counter pins stay on the existing tree, which becomes the counter branch, and every other pin
# moves to a branch of its own, taken from the register before the clear joins.
set counter_pattern {^u_axil_regs\.(batch_in_q|batch_out_q|level_keep_q|value_keep_q|step_q|low_q|low_carry_q|middle_q|middle_carry_q|high_q|low_delay_q|low_view_q|middle_view_q)[\\\[$]}
set other_pins {}
set scan_pin ""
set counter_pins 0
set visit [list [list $reset_branch 0]]
while {[llength $visit]} {
  set visit [lassign $visit item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set flip [regexp {^INV} [[$inst getMaster] getName]]
      lappend visit [list [output_net $inst] [expr {$inverted ^ $flip}]]
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set scan_pin $iterm
      continue
    }
    set kinds {}
    foreach register [reached_registers $inst] {
      lappend kinds [expr {[regexp $counter_pattern $register] ? "counter" : "other"}]
    }
    set kinds [lsort -unique $kinds]
    if {$kinds eq "counter"} {
      incr counter_pins
    } elseif {$kinds eq "other"} {
      lappend other_pins [list $iterm $inverted]
    } else {
      error "[$inst getName]/[[$iterm getMTerm] getName] reaches counter and other registers: $kinds"
    }
  }
}
puts "levelgen: local reset reaches $counter_pins counter pins and [llength $other_pins] other pins"
if {$scan_pin eq ""} {
  error "no scan input hangs on the local reset register"
}

# The register now drives the other pins, the scan chain and the gate that adds the clear.
set local_reset_low [new_net eco_clear_q_n]
connect $local_reset QN $local_reset_low
set local_reset_high [new_net eco_clear_q]
set reset_inverter [new_cell eco_clear_q_inverter INVx2_ASAP7_75t_R]
connect $reset_inverter A $local_reset_low
connect $reset_inverter Y $local_reset_high
foreach pin $other_pins {
  lassign $pin iterm inverted
  connect [$iterm getInst] [[$iterm getMTerm] getName] [expr {$inverted ? $local_reset_high : $local_reset_low}]
}

# Clear register on clk, set for one cycle by the write's pulse
set clear_clock [pin_net $local_reset CLK]
set source [clock_source $clear_clock]
if {$source ne "clk"} {
  error "clock leaf [$clear_clock getName] comes from $source, not from the clk port"
}
set clear [new_cell {u_axil_regs.counter_clear_q$_DFF_P_} SDFHx1_ASAP7_75t_R]
set clear_low [new_net eco_counter_clear_q_n]
connect $clear CLK $clear_clock
connect $clear SE $scan_enable
connect $clear QN $clear_low

set pulse_low [new_net eco_command_pulse_n]
set pulse_gate [new_cell eco_command_pulse_gate XNOR2x1_ASAP7_75t_R]
connect $pulse_gate A [output_net $toggle]
connect $pulse_gate B [output_net $seen]
connect $pulse_gate Y $pulse_low

# The write register's output net is made below, with the register.
set clear_write_low [new_net eco_counter_clear_write_q_n]
set clear_next [new_net eco_counter_clear_next]
set clear_gate [new_cell eco_counter_clear_gate NOR3x1_ASAP7_75t_R]
connect $clear_gate A $pulse_low
connect $clear_gate B $local_reset_high
connect $clear_gate C $clear_write_low
connect $clear_gate Y $clear_next
connect $clear D $clear_next

# Counter branch: low while either the local reset or the clear is asserted
set branch_gate [new_cell eco_counter_reset_gate AND2x4_ASAP7_75t_R]
connect $branch_gate A $local_reset_low
connect $branch_gate B $clear_low
connect $branch_gate Y $reset_branch

# Scan: the clear register follows the local reset register in its chain
connect $clear SI $local_reset_low
connect [$scan_pin getInst] SI $clear_low

# Write register on clk_cfg
# CTRL bit 2 is captured like bit 1, so the soft reset's capture logic is copied with the write
# data bit and the register's own output in place of bit 1's.
set clear_write [new_cell {u_axil_regs.counter_clear_write_q$_DFFE_PP_} SDFHx1_ASAP7_75t_R]
connect $clear_write CLK [pin_net $soft_reset_write CLK]
connect $clear_write SE $scan_enable
connect $clear_write QN $clear_write_low

set swap [dict create [[port_net {s_axil_wdata[1]}] getName] [port_net {s_axil_wdata[2]}] \
  [[output_net $soft_reset_write] getName] $clear_write_low]
set cone {}
set front [list [pin_net $soft_reset_write D]]
set copies [dict create]
proc copy_cone {net} {
  # A gate is copied when one of its inputs is a swapped net or a copied gate's output.
  global swap copies
  if {[dict exists $swap [$net getName]]} {
    return [dict get $swap [$net getName]]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_register $driver]} {
    return $net
  }
  if {[dict exists $copies [$driver getName]]} {
    return [dict get $copies [$driver getName]]
  }
  set inputs {}
  set changed 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [copy_cone [$iterm getNet]]
      lappend inputs [[$iterm getMTerm] getName] $source
      if {[$source getName] ne [[$iterm getNet] getName]} {
        set changed 1
      }
    }
  }
  if {!$changed} {
    dict set copies [$driver getName] $net
    return $net
  }
  set copy [new_cell eco_clear_write_[llength $::new_cells] [[$driver getMaster] getName]]
  foreach {pin source} $inputs {
    connect $copy $pin $source
  }
  set output [new_net eco_clear_write_net_[llength $::new_cells]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $copy [[$iterm getMTerm] getName] $output
    }
  }
  dict set copies [$driver getName] $output
  return $output
}
set write_next [copy_cone [pin_net $soft_reset_write D]]
if {[$write_next getName] eq [[pin_net $soft_reset_write D] getName]} {
  error "the soft reset's capture logic does not depend on write data bit 1"
}
connect $clear_write D $write_next

set write_successor [scan_successor $soft_reset_write]
set successor_net [$write_successor getNet]
connect $clear_write SI $successor_net
connect [$write_successor getInst] SI $clear_write_low

# ID revision
# Read data bit 0 also loads 1 when ID is read. ID's bit 0 was 0, so the read multiplexer's own
# value can be ORed with the new term.
set address_low {}
foreach group {{0 1 2 3} {4 5 6 7} {8 9 10 11}} {
  set gate [new_cell eco_id_address_[lindex $group 0] OR4x1_ASAP7_75t_R]
  foreach pin {A B C D} bit $group {
    connect $gate $pin [port_net "s_axil_araddr\[$bit\]"]
  }
  set net [new_net eco_id_address_net_[lindex $group 0]]
  connect $gate Y $net
  lappend address_low $net
}
set not_id [new_net eco_id_address_n]
set gate [new_cell eco_id_address OR3x1_ASAP7_75t_R]
foreach pin {A B C} net $address_low {
  connect $gate $pin $net
}
connect $gate Y $not_id

set id_ready [new_net eco_id_read_ready]
set gate [new_cell eco_id_read_ready_gate NOR3x1_ASAP7_75t_R]
connect $gate A $not_id
connect $gate B [output_net $read_ready]
connect $gate C [output_net $cfg_release]
connect $gate Y $id_ready

set id_load [new_net eco_id_read]
set gate [new_cell eco_id_read_gate AND2x2_ASAP7_75t_R]
connect $gate A $id_ready
connect $gate B [port_net s_axil_arvalid]
connect $gate Y $id_load

set read_next [pin_net $read_data D]
set id_next [new_net eco_id_read_next]
set gate [new_cell eco_id_revision_gate OR2x2_ASAP7_75t_R]
connect $gate A $read_next
connect $gate B $id_load
connect $gate Y $id_next
connect $read_data D $id_next

puts "levelgen: [llength $new_cells] cells added, [llength $touched_nets] nets changed"

# Supplies of the new cells
global_connect

# Placement
# Each new cell starts at the mean of the pins that it connects, leaving out the clock and scan
# enable nets. A cell whose neighbours are all new waits for them. The cells are then legalized
# with every 1.1 cell locked.
set dbu [$block getDbUnitsPerMicron]
set waiting $new_cells
set placed {}
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ([lsearch -exact $new_cells $other_inst] >= 0 &&
            [lsearch -exact $placed $other_inst] < 0)} {
          continue
        }
        set box [$other_inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }
  if {[llength $still] == [llength $waiting]} {
    error "[llength $still] new cells have no placed neighbour"
  }
  set waiting $still
}

# Repair of the changed nets
# Slew, capacitance and fanout are repaired on the changed nets alone, with every other net held,
# since a net such as clear_q's output now reaches its loads without 1.1's repeaters. The margins
# allow for the placement estimate, which reads these nets lighter than the routed ones.
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [lsearch -exact $touched_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_design -slew_margin 30 -cap_margin 30
foreach net $held {
  $net setDoNotTouch 0
}
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend new_cells $inst
    incr repaired
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
puts "levelgen: repair added $repaired cells on the changed nets"
global_connect

# Filler cells near the new cells make room for them, and fill goes back after routing.
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
set cleared 0
foreach inst $fillers {
  set box [$inst getBBox]
  foreach new $new_cells {
    set location [$new getLocation]
    if {abs([$box xMin] - [lindex $location 0]) < 6 * $dbu && abs([$box yMin] - [lindex $location 1]) < 3 * $dbu} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "levelgen: $cleared filler cells cleared around the new cells"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $new_cells {
  set location [$inst getLocation]
  puts [format "levelgen: placed %-48s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}

# Timing of the new cells, estimated from placement
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through [get_pins eco_counter_reset_gate/Y] -format end
  report_checks -corner $corner -path_delay min -through [get_pins eco_counter_reset_gate/Y] -format end
}

# Routing
# Only nets whose pins changed lose their wires and are routed again.
global_route -start_incremental
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill
set fill_masters {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Scan chains
# The clear register follows the local reset register and the write register follows the soft
# reset's, each in that register's chain.
set chains_in [open $::env(CHAINS_IN)]
set chains_out [open $reports/scan_chains.txt w]
set after [dict create [$local_reset getName] [$clear getName] [$soft_reset_write getName] [$clear_write getName]]
set inserted 0
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
  set words [split $line]
  set members {}
  foreach name [lrange $words 3 end] {
    lappend members $name
    set plain [string map {\\ {}} $name]
    if {[dict exists $after $plain]} {
      lappend members [string map {[ \\[ ] \\]} [dict get $after $plain]]
      incr inserted
    }
  }
  puts $chains_out [join [list chain [lindex $words 1] [llength $members] {*}$members]]
}
close $chains_in
close $chains_out
if {$inserted != 2} {
  error "the chains report holds $inserted of the two registers that the clear follows"
}

# Records
set record [open $reports/eco_changes.txt w]
foreach inst $new_cells {
  puts $record "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach name $touched_nets {
  puts $record "net $name"
}
close $record

write_db $::env(ODB_OUT)
