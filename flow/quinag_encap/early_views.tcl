# Views of the partition from its placed database, for top trials before the
# partition is routed. Wires are estimated from placement, and clocks are
# propagated only once the database holds a tree (EARLY_TREE set to 1).
source $::env(FLOW_DIR)/load.tcl
set corner $::env(CORNERS)
set early_dir $::env(EARLY_DIR)
file mkdir $early_dir
read_db $::env(EARLY_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

# the timing model must not carry the outside driver nor the outside load
# (flow/views.tcl says why the load is dropped while the SDC is read)
foreach command {set_driving_cell set_load} {
  rename $command ${command}_skipped
  proc $command {args} {}
}
if {[info exists ::env(EARLY_TREE)] && $::env(EARLY_TREE)} {
  set ::clock_tree_built 1
}
read_constraints
foreach command {set_driving_cell set_load} {
  rename $command ""
  rename ${command}_skipped $command
}

if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $early_dir/$::env(LEVEL)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $early_dir/$::env(LEVEL).lef
}
