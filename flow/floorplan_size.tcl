# Die and core from the synthesized area

# The core holds the cells and macros at UTILIZATION_TARGET percent, at ASPECT_RATIO width over
# height. Both sides are whole multiples of 2.16 um, which is a whole number of rows (0.27 um) and
# of M4 tracks (0.048 um), so that macros snapped to it keep their pins on track. Of the four
# roundings the one nearest the target utilization is taken.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set step 2.16
set margin 2.16
set target [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set ideal_width [expr {sqrt($area / $target * $::env(ASPECT_RATIO))}]
set best {}
foreach width [list [expr {$step * floor($ideal_width / $step)}] [expr {$step * ceil($ideal_width / $step)}]] {
  set ideal_height [expr {$area / $target / $width}]
  foreach height [list [expr {$step * floor($ideal_height / $step)}] [expr {$step * ceil($ideal_height / $step)}]] {
    set error [expr {abs($area / $width / $height - $target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $width $height]
    }
  }
}
lassign $best error width height
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

puts [format "floorplan: %.0f um2 of cells and macros, core %.2f x %.2f um, utilization %.2f%%" \
  $area $width $height [expr {100.0 * $area / $width / $height}]]
