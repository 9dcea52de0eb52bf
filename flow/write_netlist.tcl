# A stage's database as a flat Verilog netlist, scan outputs included
read_db $::env(ODB)
write_verilog $::env(NETLIST)
