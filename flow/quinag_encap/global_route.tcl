source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(OUT_DIR)/cts.odb
set_dont_use $::env(DONT_USE)

global_route -congestion_report_file $::env(OUT_DIR)/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage global_route_unrepaired

# The tree stage repaired hold on estimated wires. The global routes leave
# about a thousand endpoints short again at FF (run quinag_encap-r2), most by
# under 60 ps, so hold is repaired here in at most three passes, which bounds
# the run time that an unbounded repair took there. The last endpoints are
# repaired on the routed wires in the ECO stage.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes 3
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
