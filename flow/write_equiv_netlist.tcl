# The placed netlist for the equivalence check, without the scan outputs
# The RTL ties scan_out low and the layout drives it from the chains, so both sides leave it out.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
