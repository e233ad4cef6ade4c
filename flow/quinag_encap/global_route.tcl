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

# The tree stage set the clock pads on placement estimates, which the routed
# wires moved by up to 58 ps (run quinag_encap-r10). They are set again on
# the global-route estimate, so that the routed wires need one balance only.
# The estimate is read back as parasitics, since a buffer inserted on the
# global-route estimate itself stops timing (EST-0104).
set ::balance_tag $::env(PRIMARY_TAG)
source $::env(FLOW_DIR)/quinag_encap/clock_balance.tcl
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/global_route_estimate.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/global_route_estimate_$corner.spef
}
# the placer's grid, which insert_buffer needs to legalize its buffers
detailed_placement
balance_clocks $::env(OUT_DIR)/reports/global_route_clock_balance.rpt 0

# Hold is repaired in the tree stage and on the routed wires in the ECO
# stage. A hold repair here, on global-route wires, did not finish its first
# pass on 3,389 endpoints in 20 minutes (run quinag_encap-r4).
# Setup is repaired here, as in the partition: without it the write
# broadcast reached the route at -18.7 ps at SS (run quinag_encap-r13), and
# the ECO rounds, which time the nets that they change on estimates,
# could not close it.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# groups against the sites on the new estimate
set target [balance_target]
set report [open $::env(OUT_DIR)/reports/global_route_clock_groups.rpt w]
foreach tap [[ord::get_db_block] getInsts] {
  if {![string match *_clock [$tap getName]] || ![string match BUF* [[$tap getMaster] getName]]} continue
  set pins [balance_registers [[$tap findITerm Y] getNet]]
  foreach gate [balance_gates [[$tap findITerm Y] getNet]] {
    set pins [concat $pins [balance_registers [[[$gate getInst] findITerm GCLK] getNet]]]
  }
  if {![llength $pins]} continue
  set mean [balance_mean $pins]
  puts $report [format "%-24s %4d registers %+6.1f ps at SS %+6.1f ps at FF" [$tap getName] [llength $pins] \
    [expr {[dict get $mean slow] - [dict get $target slow]}] [expr {[dict get $mean fast] - [dict get $target fast]}]]
}
close $report
puts [exec cat $::env(OUT_DIR)/reports/global_route_clock_groups.rpt]

# antennas
repair_antennas -iterations 3
check_placement -verbose
estimate_parasitics -global_routing

check_supplies
report_stage global_route
write_guides $::env(OUT_DIR)/route.guide
write_db $::env(OUT_DIR)/global_route.odb
