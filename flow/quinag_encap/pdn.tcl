source $::env(FLOW_DIR)/load.tcl
load_stage $::env(OUT_DIR)/pins.odb

# The platform gives M8 and M9 no resistance, which stops the grid checks.
# These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the cell rows, M7 straps over the whole die, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# pdngen stands V6 cuts 34 nm apart where the deck wants 45, in every array
# up to M7, so each of them takes a wider cut pitch
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}

# V7 keeps pdngen's arrays. V8 cuts need a 0.114 um pitch to pass the deck.
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the partitions' M6 straps are their supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells encap_pipe
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# M5 and M6 straps over the shared fakerams reach their M4 supply pins
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
set fakerams [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  set master
}]]
define_pdn_grid -name fakerams -voltage_domains CORE -macro -cells $fakerams -halo $halo
add_pdn_stripe -grid fakerams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid fakerams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid fakerams -layers {M4 M5}
add_pdn_connect -grid fakerams -layers {M5 M6}
add_pdn_connect -grid fakerams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_supplies

write_db $::env(OUT_DIR)/pdn.odb
