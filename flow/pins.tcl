# Pins from the pin order file

# Read the order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set groups [dict create]
set file [open $::env(PIN_ORDER_FILE)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(south|north) (spread|centre|east) (\S+)$} $line -> edge group pin]} {
    close $file
    error "$::env(PIN_ORDER_FILE):$line_number: unparsed line '$line'"
  }
  if {[$block findBTerm $pin] eq "NULL"} {
    close $file
    error "$::env(PIN_ORDER_FILE):$line_number: no port $pin"
  }
  dict lappend groups "$edge $group" $pin
}
close $file

# Pitch
# Every pin sits on an M5 track (offset 0.012 um, pitch 0.048 um). The south edge gets the widest pitch
# in whole tracks at which its pins fit in the die less 4 um at each end. The north edge uses the same.
set track 0.048
set end_margin 4.0
set south [dict get $groups "south spread"]
set tracks [expr {int(floor(($die_width - 2 * $end_margin) / ([llength $south] - 1) / $track))}]
if {$tracks < 4} {
  error "pins: [llength $south] south pins need [expr {4 * $track * [llength $south]}] um, die is $die_width um"
}
set pitch [expr {$tracks * $track}]

proc on_track {x} {
  return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

proc place_row {pins first y pitch} {
  set x $first
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# South edge, centred
set first [on_track [expr {($die_width - ([llength $south] - 1) * $pitch) / 2}]]
place_row $south $first 0 $pitch

# North edge
# The clock pin is at the middle. The register port sits at the east end, over the register block.
set centre [dict get $groups "north centre"]
set clock_index [lsearch -exact $centre clk]
set centre_first [on_track [expr {$die_width / 2 - $clock_index * $pitch}]]
place_row $centre $centre_first $die_height $pitch

set east [dict get $groups "north east"]
set east_first [on_track [expr {$die_width - $end_margin - ([llength $east] - 1) * $pitch}]]
set centre_last [expr {$centre_first + ([llength $centre] - 1) * $pitch}]
if {$east_first <= $centre_last + $pitch} {
  error "pins: the north groups overlap ($centre_last and $east_first um)"
}
place_row $east $east_first $die_height $pitch

puts [format "pins: %d south and %d north at %.3f um" [llength $south] \
  [expr {[llength $centre] + [llength $east]}] $pitch]
