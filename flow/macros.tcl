# Macro placement

# Every macro has its pins on its west edge (M4) in R0, on its east edge in MY. Macros therefore
# stand in facing pairs, MY to the west of R0, with the window's logic in the channel between them.
# Back to back, two macros are two halos apart, so no row is left between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set halo $::env(MACRO_HALO)
set back_to_back [expr {2 * $halo}]
set bitmap_channel 35.8
set offset_channel 20.2
# The value channel stays at 1.0's 10 um rather than the 7 um that its window's area gives: its width
# is set by the pin access of the two facing register files, and at 7 um the router left 373
# violations at lane 1's M4 pins.
set value_channel 10.0
# The south band scales with the port units' own cell area, as the channels do with their windows'
# (43 um in release 1.0).
set south_band 36.0
set register_block 55.0

# Find the macros
# Tiles go by instance path and master, as the memory BIST map names them.
set tiles [dict create]
set patterns {
  offset fakeram_256x64 {^u_offset_window_(\d)\.u_(even|odd)\.(.*\.)?u_macro$}
  bitmap fakeram7_64x256 {^u_bitmap_window_(\d)\.u_sram\.(.*\.)?u_macro$}
  value fakeregfile_128x64 {^u_value_window\.u_lane_(\d)\.(.*\.)?u_macro$}
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr count
  set name [$inst getName]
  set matched 0
  foreach {kind master_name pattern} $patterns {
    if {[$master getName] eq $master_name && [regexp $pattern $name -> index part]} {
      set key [expr {$kind eq "offset" ? "offset $index $part" : "$kind $index"}]
      dict set tiles $key $inst
      set matched 1
    }
  }
  if {!$matched} {
    error "macros: [$master getName] $name fits no tile"
  }
}
if {$count != 17 || [dict size $tiles] != 17} {
  error "macros: found $count macros and [dict size $tiles] tiles, the plan has 17"
}

# Snap to the grid
# x goes to whole sites (0.054 um) in steps of 0.216 um, y to 2.16 um, whole rows and M4 tracks.
proc snap {value step direction} {
  set units [expr {$value / $step}]
  set whole [expr {$direction eq "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
  return [expr {$step * $whole}]
}

proc put {inst x y orientation halo} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  return [expr {double([$box xMax]) / $dbu}]
}

# North row
# Two facing pairs of bitmap macros with wide channels, then the leaf bitmap with its pins to the
# east. The registers and the BIST controller take the rest, under the north pins.
set bitmap_width [expr {double([[[dict get $tiles "bitmap 0"] getMaster] getWidth]) / $dbu}]
set bitmap_height [expr {double([[[dict get $tiles "bitmap 0"] getMaster] getHeight]) / $dbu}]
set north_y [snap [expr {$core_y1 - $bitmap_height}] 2.16 down]
set x $core_x0
foreach {west east} {0 1 2 3} {
  put [dict get $tiles "bitmap $west"] $x $north_y MY $halo
  set x [snap [expr {$x + $bitmap_width + $bitmap_channel}] 0.216 up]
  set right [put [dict get $tiles "bitmap $east"] $x $north_y R0 $halo]
  set x [snap [expr {$right + $back_to_back}] 0.216 up]
}
set right [put [dict get $tiles "bitmap 4"] $x $north_y MY $halo]
set north_free [expr {$core_x1 - $right}]
if {$north_free < $register_block} {
  utl::warn FLW 901 [format "macros: %.1f um left east of the bitmap row, the plan wants %.0f" $north_free $register_block]
}

# Middle row, from the west
# Each offset tile is a facing pair of even and odd words with a narrow channel.
set offset_width [expr {double([[[dict get $tiles "offset 0 even"] getMaster] getWidth]) / $dbu}]
set offset_height [expr {double([[[dict get $tiles "offset 0 even"] getMaster] getHeight]) / $dbu}]
set middle_y [snap [expr {$core_y0 + $south_band}] 2.16 up]
set highest [snap [expr {$north_y - $back_to_back - $offset_height}] 2.16 down]
if {$middle_y > $highest} {
  set middle_y $highest
  utl::warn FLW 902 [format "macros: the south band is %.1f um, the plan wants %.0f" \
    [expr {$middle_y - $core_y0}] $south_band]
}
if {$middle_y < $core_y0} {
  error "macros: the core is too low for two rows of macros"
}
set x $core_x0
foreach depth {0 1 2 3} {
  put [dict get $tiles "offset $depth even"] $x $middle_y MY $halo
  set x [snap [expr {$x + $offset_width + $offset_channel}] 0.216 up]
  set right [put [dict get $tiles "offset $depth odd"] $x $middle_y R0 $halo]
  set x [snap [expr {$right + $back_to_back}] 0.216 up]
}
set offset_right $right

# Value tile at the east end, over the compactor
# Two facing pairs of lanes, placed from the east edge of the core, with their tops one row step
# (2.16 um) above the offset tiles' tops, and the compactor in the extra height below them. With the
# tops level, the router's last violation stood at lane 1's read data pins near the tile's bottom
# edge, over the compactor's read registers.
set value_width [expr {double([[[dict get $tiles "value 0"] getMaster] getWidth]) / $dbu}]
set value_height [expr {double([[[dict get $tiles "value 0"] getMaster] getHeight]) / $dbu}]
set value_y [expr {[snap [expr {$middle_y + $offset_height - $value_height}] 2.16 down] + 2.16}]
set x [snap [expr {$core_x1 - $value_width}] 0.216 down]
foreach {west east} {2 3 0 1} {
  put [dict get $tiles "value $east"] $x $value_y R0 $halo
  set x [snap [expr {$x - $value_channel - $value_width}] 0.216 down]
  put [dict get $tiles "value $west"] $x $value_y MY $halo
  set x [snap [expr {$x - $back_to_back - $value_width}] 0.216 down]
}
if {$x + $value_width + $back_to_back < $offset_right + 20.0} {
  error "macros: the value tile meets the offset tiles"
}

puts [format "macros: north row ends %.1f um from the east edge, middle row at y %.2f um" $north_free $middle_y]
