# Routed block at one corner, with its parasitics and one mode's constraints, for the reports

# Libraries
set corner $::env(TIMING_CORNER)
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
  error "TIMING_CORNER is $corner, not one of [dict keys $processes]"
}
set process [dict get $processes $corner]
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Layout
foreach name {ODB SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "$name [expr {[info exists ::env($name)] ? $::env($name) : {is not set and}}] cannot be read"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Parasitics
# A driver without parasitics is allowed only where its net has no load, as on an adder's unused
# carry output.
proc read_parasitics {spef} {
  if {[catch {read_spef $spef} message]} {
    error "SPEF $spef cannot be read: $message"
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated} $annotation]} {
    error "SPEF $spef: no count of unannotated drivers in the annotation report"
  }
  set loaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s*$} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$::block findInst $inst_name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
    if {$inst eq "NULL" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      incr loaded
    }
  }
  if {$loaded} {
    error "SPEF $spef leaves $loaded loaded nets without parasitics"
  }
}
read_parasitics $::env(SPEF)

# Constraints on the built tree
# The SDC sets the output loads after the parasitics are in, and the timer reads those loads
# wrongly until the SPEF is read once more.
unset -nocomplain ::env(LEVELGEN_ALL_MODES)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(SPEF)

set sources [list "database    $::env(ODB)" "parasitics  $::env(SPEF)" "constraints $::env(SDC)"]
