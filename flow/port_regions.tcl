# Kind register beside the tuser pins

# Sourced by macros.tcl, whose core and south band it uses. Each s_ingest_tuser pin feeds exactly
# one register, the stager's kind register, and the slices take the kind from its output. The
# register must stand beside the pins, since 343 ps are left from pin to register at 833 ps, so it
# joins an inclusive region in the south band around the tuser pins. Other cells may still use the
# region.
proc port_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc cone_registers {net gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[port_flop $inst]} {
      lappend found $inst
    } elseif {$gates > 0 && ![[$inst getMaster] isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[cone_registers [$out getNet] [expr {$gates - 1}]]
        }
      }
    }
  }
  return $found
}

set xs {}
set registers [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^s_ingest_tuser\[} [$bterm getName]]} {
    continue
  }
  lappend xs [expr {double([[$bterm getBBox] xMin]) / $dbu}]
  foreach inst [cone_registers [$bterm getNet] 3] {
    dict set registers [$inst getName] $inst
  }
}
if {[llength $xs] != 4 || [dict size $registers] != 4} {
  error "port regions: found [llength $xs] tuser pins and [dict size $registers] registers behind them, expected 4 and 4"
}

# The region spans 20 um either side of the pins, up to the middle row's halo
set band_top [expr {$middle_y - $halo}]
set x0 [expr {max($core_x0, [tcl::mathfunc::min {*}$xs] - 20.0)}]
set x1 [expr {min($core_x1, [tcl::mathfunc::max {*}$xs] + 20.0)}]
set region [odb::dbRegion_create $block ingest_kind]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($band_top * $dbu)}]
set group [odb::dbGroup_create $region ingest_kind_registers]
dict for {name inst} $registers {
  $group addInst $inst
}
puts [format "port regions: the %d registers behind s_ingest_tuser kept in x %.1f to %.1f um, y %.1f to %.1f um" \
  [dict size $registers] $x0 $x1 $core_y0 $band_top]
