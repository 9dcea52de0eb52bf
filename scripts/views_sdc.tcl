# One hand-off SDC read on the hand-off netlist

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# The flow's setting frees the test controls, which the chip never does.
unset -nocomplain ::env(LEVELGEN_ALL_MODES)

# The check reads every message after this line as the SDC's own.
puts "views_sdc: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "views_sdc: read [llength [all_clocks]] clocks"
