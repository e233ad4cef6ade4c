# The ECO stage of the top. It is the partition's stage (flow/eco.tcl) with
# the top's clock balance on the extracted wires (clock_balance.tcl) ahead of
# the repairs, in seven rounds. The partition keeps its own script unchanged,
# since a change there would rebuild its signed-off layout.
#
# The first round reads the route stage's parasitics. Its new pads and hold
# buffers have no wires while it repairs, and in run quinag_encap-r11 the
# registers came out about 20 ps later than it expected, which left hold at
# -23.6 ps at SS on scan paths between clock units. The second round extracts
# the first round's wires and balances and repairs again on them. The third
# sets pads only and repairs, on the second round's wires; the fourth gives
# the far groups of wide clock leaves a buffer each, the fifth sets the pads
# again, the sixth feeds late leaf buffers from earlier up their clock path,
# and the seventh repairs hold against flat timing. Each round reads the
# extracted wires of the one before.
#
# Each round is a session and a make target of its own (ECO_ROUND, set by
# the round's rule in flow/flow.mk), which writes its database and
# parasitics, so that a stopped build starts again at the round it was in.
if {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) ni {1 2 3 4 5 6 7}} {
  error "ECO_ROUND must be a round from 1 to 7"
}
set round $::env(ECO_ROUND)
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
set ::clock_tree_built 1
load_stage $::env(OUT_DIR)/[expr {$round == 1 ? "route.odb" : "eco[expr {$round - 1}].odb"}]
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set ::balance_tag $::env(PRIMARY_TAG)
source $::env(FLOW_DIR)/quinag_encap/clock_balance.tcl
source $::env(FLOW_DIR)/quinag_encap/flat_hold.tcl

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# balance: all (pads and split buffers), pads, leaves (a buffer for each far
# group of a wide clock leaf), feeds (such a buffer fed from earlier up its
# clock path), flat (no balance: hold repaired against flat timing), or none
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
  if {$balance eq "leaves"} {
    set report [open $reports/eco_clock_leaves$round.rpt w]
    balance_cluster_leaves 55.0 $report
    close $report
    puts [exec cat $reports/eco_clock_leaves$round.rpt]
  } elseif {$balance eq "feeds"} {
    set report [open $reports/eco_clock_feeds$round.rpt w]
    balance_feeds [balance_target] $report
    close $report
    puts [exec cat $reports/eco_clock_feeds$round.rpt]
  } elseif {$balance eq "flat"} {
    # not a clock balance: hold against flat timing (flat_hold.tcl)
    flat_hold_gaps $spef $::env(PIPE_VIEWS) $reports/eco_flat_hold$round $::flat_hold_margin [sdc_hold_uncertainty]
  } elseif {$balance ne "none"} {
    balance_clocks $reports/eco_clock_balance$round.rpt [expr {$balance eq "all"}]
    report_sram_clocks core_clk $reports/eco_sram_clocks_balanced$round.rpt
  }

  repair_design
  balance_electrical $reports/eco_electrical_split$round.rpt
  if {$round == 6} {
    # Flat timing read the paths from the partitions' header outputs to the
    # top's header registers 10.8 ps worse at FF than the partition's view
    # does (-0.8 ps against +10.0 ps, after the fifth round of run
    # quinag_encap-r11), so the last round repairs them with 4 ps more hold
    # uncertainty. The final stage reads the SDC again without it.
    set header_clocks [get_pins -quiet hdr*/CLK]
    if {[llength $header_clocks] < 2000} {
      error "found [llength $header_clocks] header register clock pins"
    }
    set_clock_uncertainty -hold 12 $header_clocks
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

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

  detailed_route -output_drc $reports/eco_drc$round.rpt -droute_end_iter 64 -verbose 1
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
  eco_round 1 $::env(OUT_DIR)/route.spef all
  eco_next 1
} elseif {$round == 2} {
  eco_round 2 $::env(OUT_DIR)/eco1.spef all
  eco_next 2
} elseif {$round == 3} {
  # The second round's split buffers had no wires while it balanced, and in
  # run quinag_encap-r11 two north gated groups came out 40.0 and 52.7 ps late
  # at SS, with hold at -15.0 ps at FF on a scan path between clock units. The
  # third round sets pads only, whose wires are short, and repairs, on the
  # second round's extracted wires.
  eco_round 3 $::env(OUT_DIR)/eco2.spef pads
  eco_next 3
} elseif {$round == 4} {
  # The split buffers of the first two rounds each took a whole leaf when its
  # far loads lay near others, and after the third round clock pins still
  # had up to 148.9 ps of slew at SS and some registers arrived up to 99.7 ps
  # after the mean (run quinag_encap-r11). The fourth round gives each far
  # group of such a leaf a buffer of its own.
  eco_round 4 $::env(OUT_DIR)/eco3.spef leaves
  eco_next 4
} elseif {$round == 5} {
  # and the fifth sets the pads again on the fourth round's extracted wires
  eco_round 5 $::env(OUT_DIR)/eco4.spef pads
  eco_next 5
} elseif {$round == 6} {
  # The new leaf buffers hang behind the old leaf's buffers at the end of
  # long wires: after the fifth round u_site1.wr_valid still arrived 64.2 ps
  # after the register mean at SS (run quinag_encap-r11). The sixth round
  # moves such a leaf buffer's input up its clock path.
  eco_round 6 $::env(OUT_DIR)/eco5.spef feeds
  eco_next 6
} else {
  # After the sixth round flat timing still read -1.0 ps of hold at FF from
  # hdr_data[37] of u_pipe3 into the top's header register, which the top
  # reads at +14.4 ps through the partition's view (run quinag_encap-r11).
  # The seventh round repairs hold against flat timing (flat_hold.tcl).
  eco_round 7 $::env(OUT_DIR)/eco6.spef flat
  check_supplies
  write_db $::env(OUT_DIR)/eco.odb
}
