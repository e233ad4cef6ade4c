# The ECO stage of the top. It is the partition's stage (flow/eco.tcl) with
# the top's clock balance on the extracted wires (clock_balance.tcl) ahead of
# the repairs, in two rounds. The partition keeps its own script unchanged,
# since a change there would rebuild its signed-off layout.
#
# The tree stage builds the clock structure whole (wide leaves split, late
# leaf buffers fed from earlier) and the global-route stage sets the pads on
# the global-route estimate. The first round sets the pads once more on the
# route stage's extracted wires and repairs. The second repairs on the first
# round's extracted wires, with hold also read by flat timing.
#
# Each round is a session and a make target of its own (ECO_ROUND, set by
# the round's rule in flow/flow.mk), which writes its database and
# parasitics, so that a stopped build starts again at the round it was in.
if {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) ni {1 2}} {
  error "ECO_ROUND must be round 1 or 2"
}
set round $::env(ECO_ROUND)
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/hold_repair.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set ::clock_tree_built 1
load_stage $::env(OUT_DIR)/[expr {$round == 1 ? "route.odb" : "eco[expr {$round - 1}].odb"}]
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set ::balance_tag $::env(PRIMARY_TAG)
source $::env(FLOW_DIR)/quinag_encap/clock_balance.tcl
source $::env(FLOW_DIR)/quinag_encap/flat_hold.tcl

# A round's repair times the nets that it changes on placement estimates,
# which their route then moves. On run quinag_encap-r13 the worst setup path
# read +3.5 ps after round 1's repair and -11.5 ps once routed, and +1.88 ps
# after round 2's and -20.4 ps once routed (15.0 and 22.3 ps), so setup is
# repaired to 25 ps here. The sign-off's own margins do not move.
set eco_setup_margin 25

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# New cells stand 3 um or more from any partition or macro, moved across the
# nearest edge. On run quinag_encap-r14 a buffer split halfway to a partition
# input stood in the row above the partition's pins, and the first round's
# router found no access point on the pin below it (DRT-1231,
# u_pipe3/wr_data[248]); its retry then removed the wires of every net of
# the partition.
proc keep_clear_of_blocks {before} {
  set block [ord::get_db_block]
  set clear [expr {3 * [$block getDbUnitsPerMicron]}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach zone $blocks {
      lassign $zone left bottom right top
      if {$x + $width <= $left || $x >= $right || $y + $height <= $bottom || $y >= $top} continue
      set moves [list [list [expr {$x + $width - $left}] [expr {$left - $width}] $y] \
        [list [expr {$right - $x}] $right $y] \
        [list [expr {$y + $height - $bottom}] $x [expr {$bottom - $height}]] \
        [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "eco: $moved new cells moved clear of the partitions and macros"
}

# balance: pads (set again on the extracted wires) or flat (no balance: hold
# repaired against flat timing)
proc eco_round {round spef balance} {
  set block [ord::get_db_block]
  set reports $::env(OUT_DIR)/reports
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_stage eco_routed$round
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_routed${round}_electrical.rpt
  set before [cell_states]

  # The repairs may only add or resize cells. A removed buffer, a swapped pin
  # or a cloned gate would leave wires on nets whose pins the script cannot
  # find again. The clock balance removes pads too, and names the nets that
  # it leaves.
  global_route -start_incremental
  report_sram_clocks core_clk $reports/eco_sram_clocks_routed$round.rpt

  # The tree stage sized the clock pads and SRAM branches on estimated wires;
  # they are set again here on the extracted ones.
  set ::balance_nets {}
  if {$balance eq "flat"} {
    flat_hold_gaps $spef $::env(PIPE_VIEWS) $reports/eco_flat_hold$round $::flat_hold_margin [sdc_hold_uncertainty]
  } else {
    balance_clocks $reports/eco_clock_balance$round.rpt 0
    report_sram_clocks core_clk $reports/eco_sram_clocks_balanced$round.rpt
  }

  repair_design
  balance_electrical $reports/eco_electrical_split$round.rpt
  repair_hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

  set changed {}
  dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      lappend changed $name
    }
  }
  puts "eco round $round: [llength $changed] cells added or resized"

  if {![llength $changed] && ![llength $::balance_nets]} {
    global_route -end_incremental
    return
  }

  keep_clear_of_blocks $before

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
  puts "eco round $round: [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion
  global_connect

  eco_detailed_route $reports/eco_drc$round.rpt
}

# The rounds run one a session, since extraction drops the router's patches
# from the database in memory (flow/final.tcl). Each but the last writes its
# database and then its parasitics, which the next round reads. The
# database, make's target, takes its name last, so that a round stopped in
# between leaves no target behind.
proc eco_next {round} {
  set db $::env(OUT_DIR)/eco$round.odb
  file delete $db
  write_db $db.partial
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT_DIR)/eco$round.spef
  file rename $db.partial $db
}

if {$round == 1} {
  eco_round 1 $::env(OUT_DIR)/route.spef pads
  eco_next 1
} else {
  # Flat timing reads each partition output through the partition's netlist
  # and parasitics (flat_hold.tcl), and repairs where it reads less hold than
  # the view-based timing.
  eco_round 2 $::env(OUT_DIR)/eco1.spef flat
  check_supplies
  write_db $::env(OUT_DIR)/eco.odb
}
