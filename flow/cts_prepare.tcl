# Clock tree preparation

# SRAM clock pins
# The macros come off the tree before it is built, or the builder balances them with the
# registers. cts_finish.tcl hangs each one back a level above the registers beside it.
set block [ord::get_db_block]
set ::levelgen_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no net on its clock pin [[$iterm getMTerm] getName]"
    }
    lappend ::levelgen_sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::levelgen_sram_clocks] != 21} {
  error "expected 21 SRAM clock pins, found [llength $::levelgen_sram_clocks]"
}
puts "levelgen: [llength $::levelgen_sram_clocks] SRAM clock pins taken off the clock net"
