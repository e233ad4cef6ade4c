# The ECO stage of the top. It is the partition's stage (flow/eco.tcl) with
# the top's clock balance on the extracted wires (clock_balance.tcl) ahead of
# the repairs. The partition keeps its own script unchanged, since a change
# there would rebuild its signed-off layout.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
set ::clock_tree_built 1
load_stage $::env(OUT_DIR)/route.odb
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# timing on the routed wires, extracted in the route stage
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/route.spef
}
report_stage eco_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(OUT_DIR)/reports/eco_routed_electrical.rpt

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set before [cell_states]

# The repairs may only add or resize cells. A removed buffer, a swapped pin
# or a cloned gate would leave wires on nets whose pins the script cannot
# find again. The clock balance removes pads too, and names the nets that
# it leaves.
global_route -start_incremental
report_sram_clocks core_clk $::env(OUT_DIR)/reports/eco_sram_clocks_routed.rpt

# The tree stage sized the clock pads and SRAM branches on estimated wires;
# they are set again here on the extracted ones.
set ::balance_tag $::env(PRIMARY_TAG)
source $::env(FLOW_DIR)/quinag_encap/clock_balance.tcl
balance_clocks $::env(OUT_DIR)/reports/eco_clock_balance.rpt
report_sram_clocks core_clk $::env(OUT_DIR)/reports/eco_sram_clocks_balanced.rpt

repair_design
balance_electrical $::env(OUT_DIR)/reports/eco_electrical_split.rpt
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

set changed {}
dict for {name state} [cell_states] {
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    lappend changed $name
  }
}
puts "eco: [llength $changed] cells added, resized or moved"

if {[llength $changed]} {
  # only the new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $changed} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets on a changed cell are routed again
  set after [cell_states]
  set nets {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  foreach name $::balance_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion
  global_connect

  detailed_route -output_drc $::env(OUT_DIR)/reports/eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
} else {
  global_route -end_incremental
}

check_supplies
write_db $::env(OUT_DIR)/eco.odb
