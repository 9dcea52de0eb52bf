# Parasitics of one corner, extracted from the routed DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Via resistance
# The technology LEF gives the cut layers none, so they take the platform's via values (kohm in
# setRC.tcl, ohm here). That file stops at V8. V9 joins the supply straps alone and takes V8's
# value, which is what sign-off's extraction sets too.
set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)} [read $file]]
close $file
if {![llength $vias]} {
  error "$::env(PLATFORM_DIR)/setRC.tcl gives no via resistance"
}
set ohms {}
foreach {line layer kohm} $vias {
  dict set ohms $layer [expr {$kohm * 1000}]
}
dict set ohms V9 [dict get $ohms V8]
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "cut %s %.2f ohm" [$layer getName] [$layer getResistance]]
  }
}

# Extraction
define_process_corner -ext_model_index $::env(RC_MODEL) $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
