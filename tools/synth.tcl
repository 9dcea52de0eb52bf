# levelgen synthesis at the slow corner
# Called as: gatesyn tools/synth.tcl OUT_DIR SDC THREADS SOURCES..
lassign $argv out_dir sdc_file threads
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries
# RVT comes first, so the netlist's units are those of the cells. The macros come last.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells
# Flops without a scan twin are barred (the Q-output x4 flops, set and reset flops, latches), and so
# are the scan flops and clock gates, which layout brings in. The thin cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

set_thread_count $threads

# Registers
# Registers keep their names and are never joined or dropped for being constant or equal, so that
# sign-off can pair them with the RTL. Each stores the RTL's value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top levelgen $sources
read_sdc -read_dir /opt/signoff $sdc_file

# The instantiated clock gates stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/levelgen.v
