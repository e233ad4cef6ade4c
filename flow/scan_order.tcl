# Reorder each scan chain once the clock tree is built. A chain stitched by
# location hops between leaves of the tree, and a hop from an early leaf to a
# late one misses hold by the skew between them (35 ps from a gated branch to
# the ungated registers in run encap_pipe-r7, which took two hold buffers a
# flop). Each chain keeps its flops, visits its leaves from the latest to the
# earliest at SS and each leaf's flops by nearest neighbour, so that every hop
# stays within one leaf or goes to an earlier one.

proc flop_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    return [sta::time_sta_ui [dict get $corners slow]]
  }
  error "no clock reaches [$inst getName]/CLK"
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops of one chain, from the net that feeds its first scan input
proc chain_flops {net end_inst} {
  set flops {}
  while {1} {
    set next ""
    set at_end 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $end_inst} { set at_end 1 }
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      if {!$at_end} { error "scan chain broken after [llength $flops] flops at net [$net getName]" }
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

proc order_scan_chain {input_buffer output_buffer} {
  set start_net [[$input_buffer findITerm Y] getNet]
  set flops [chain_flops $start_net $output_buffer]

  # leaves by their mean arrival
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach inst $members { set sum [expr {$sum + [flop_arrival $inst]}] }
    lappend order [list [expr {$sum / [llength $members]}] $members]
  }
  set order [lsort -real -decreasing -index 0 $order]

  set chain {}
  lassign [instance_center $input_buffer] x y
  foreach leaf $order {
    set members [lindex $leaf 1]
    while {[llength $members]} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach inst $members {
        lassign [instance_center $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend chain $inst
      lassign [instance_center $inst] x y
    }
  }

  # restitch, keeping each flop's own output net
  set net $start_net
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set end_input [$output_buffer findITerm A]
  $end_input disconnect
  $end_input connect $net

  # QN nets that fed only the old chain are left without a load
  foreach inst $flops {
    set qn_net [[$inst findITerm QN] getNet]
    if {[llength [$qn_net getITerms]] == 1 && ![llength [$qn_net getBTerms]]} {
      [$inst findITerm QN] disconnect
      odb::dbNet_destroy $qn_net
    }
  }
  return [llength $chain]
}

proc order_scan_chains {chains} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  foreach chain $chains {
    set count [order_scan_chain [$block findInst scan_in_buffer_$chain] [$block findInst scan_out_buffer_$chain]]
    puts "scan chain $chain reordered by clock leaf: $count flops"
  }
}
