source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(OUT_DIR)/cts.odb
set_dont_use $::env(DONT_USE)

# Only M7 may cross a partition. The layers below it are closed over each
# site, short of the pin edges, since the partition's abstract leaves parts
# of its M6 open.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "encap_pipe"} continue
  set box [$inst getBBox]
  set region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu + 2.0}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu - 2.0}]]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

global_route -congestion_report_file $::env(OUT_DIR)/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage global_route_unrepaired

# Hold is repaired in the tree stage and on the routed wires in the ECO
# stage. A hold repair here, on global-route wires, did not finish its first
# pass on 3,389 endpoints in 20 minutes (run quinag_encap-r4).
repair_design
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/reports/congestion_repaired.rpt

# antennas
repair_antennas -iterations 3
check_placement -verbose
estimate_parasitics -global_routing

check_supplies
report_stage global_route
write_guides $::env(OUT_DIR)/route.guide
write_db $::env(OUT_DIR)/global_route.odb
