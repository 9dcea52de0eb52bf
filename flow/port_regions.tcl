# Beat-kind decode registers beside the tuser pins

# Sourced by macros.tcl, whose core and south band it uses. The paths from s_ingest_tuser through
# the stager's kind decode into each slice's beat registers were 46 of the block's worst hundred,
# with those registers 40 to 60 um from the pins. The registers that tuser reaches through up to
# three gates, and the slices' beat registers at the end of the decode, join an inclusive region
# in the south band around the tuser pins. Other cells may still use the region.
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
set beat_registers 0
foreach inst [$block getInsts] {
  if {[port_flop $inst] && [regexp {^u_ingest_stager\.g_slice\\?\[\d+\\?\]\.beaten\\?\[} [$inst getName]]} {
    dict set registers [$inst getName] $inst
    incr beat_registers
  }
}
if {[llength $xs] != 4 || !$beat_registers} {
  error "port regions: found [llength $xs] tuser pins and $beat_registers slice beat registers"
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
puts [format "port regions: %d registers behind s_ingest_tuser kept in x %.1f to %.1f um, y %.1f to %.1f um" \
  [dict size $registers] $x0 $x1 $core_y0 $band_top]
