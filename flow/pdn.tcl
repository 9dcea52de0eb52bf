# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails under the rows, M5 and M6 straps for the cells, M7 straps that carry the stack
# up, and an M8 and M9 mesh whose M9 straps are the block's supply pins. M7 and M8 are twice as
# dense as M9, because the value window's four register files at the east edge draw over 40 mW
# from a corner that the M9 straps only partly cover. The M9 pairs are centred on the core, on the
# 0.08 um M9 grid, so neither end of the block is farther from a supply pin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.416 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {double([$core dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set m9_pairs [expr {int(($core_width - 4.8) / 21.6) + 1}]
set m9_offset [expr {0.08 * round(($core_width - ($m9_pairs - 1) * 21.6 - 4.8) / 2 / 0.08)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Every macro has its supply pins as horizontal M4 bars. M5 straps over each macro join them to
# the M6 straps of the core grid.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
