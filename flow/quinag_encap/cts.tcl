source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
load_stage $::env(OUT_DIR)/place.odb
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tag $::env(PRIMARY_TAG)

# The shared fakerams come off the tree while it is built and are hung back
# on it ahead of the registers further down. The partitions stay on it: the
# builder takes each one's insertion delay from its Liberty view and balances
# its clock pin with the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$tag -buf_list "BUFx4_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag" \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival in ps of a rising clock edge at a pin, at one corner
proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    return [sta::time_sta_ui [dict get $corners $corner]]
  }
  error "no clock reaches $pin_name"
}

# mean arrival in ps over the registers of one clock
proc register_mean {clock corner {pattern *}} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if {![string match $pattern [sta::get_full_name $pin]]} continue
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  if {!$count} {
    error "no $clock register matches $pattern"
  }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Delay buffers go in one at a time ahead of a pin until its clock arrives
# no earlier than the target, or the count runs out.
proc delay_until {iterm measured target limit prefix} {
  global delay_count
  set buffer BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  lassign [$inst getLocation] x y
  set added 0
  set start [pin_arrival $measured slow]
  set arrival $start
  while {$arrival < $target && $added < $limit} {
    # after the first buffer, the rest of the way goes in one batch
    set batch 1
    if {$added && $arrival - $start > 1.0} {
      set batch [expr {max(1, min($limit - $added, int(0.8 * ($target - $arrival) / (($arrival - $start) / $added))))}]
    }
    for {set count 0} {$count < $batch} {incr count} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin_name] -location [list [microns $x] [microns $y]] \
        -buffer_name ${prefix}_[incr delay_count] -net_name ${prefix}_net_$delay_count
      # The tool appends a number to the net name that it is given. Net and
    # instance names stay apart, since a netlist reader refuses a cell that
    # shares its name with a wire.
      [[$inst findITerm [[$iterm getMTerm] getName]] getNet] setSigType CLOCK
      incr added
    }
    # Buffers stacked on one spot have no wire between them. Legalized, each
    # drives about 2 um, and a chain of fifty came out 75 ps slower at SS
    # (run quinag_encap-r5), so the chain is measured where it will stay.
    detailed_placement
    estimate_parasitics -placement
    set arrival [pin_arrival $measured slow]
  }
  return $added
}
set delay_count 0

# The AXI tree has about a hundred sinks and comes out far shorter than the
# core tree. Delay buffers go in at its root until the AXI half of the
# handshake is clocked with the core half at SS. A chain of delay buffers
# shrinks more from SS to FF than the wire-heavy core tree does, so more
# buffers then go in until the two halves stand equally far apart at both
# corners, AXI late at SS and early at FF. Hold repair takes up the rest.
set core_half [register_mean core_clk slow u_request_port.*]
set root [lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0]
set root_pin [[$root getInst] getName]/[[$root getMTerm] getName]
puts "axi_clk tree root $root_pin"
set axi_slow [register_mean axi_clk slow u_axi_port.*]
set axi_fast [register_mean axi_clk fast u_axi_port.*]
set added [delay_until $root $root_pin [expr {[pin_arrival $root_pin slow] + $core_half - $axi_slow - 10.0}] 60 axi_clk_delay]
set scale [expr {([register_mean axi_clk fast u_axi_port.*] - $axi_fast) / ([register_mean axi_clk slow u_axi_port.*] - $axi_slow)}]
set apart [expr {[register_mean core_clk fast u_request_port.*] - [register_mean axi_clk fast u_axi_port.*] \
  - ([register_mean axi_clk slow u_axi_port.*] - $core_half)}]
if {$apart > 0} {
  set more [expr {$apart / (1.0 + $scale)}]
  incr added [delay_until $root $root_pin [expr {[pin_arrival $root_pin slow] + $more}] 30 axi_clk_delay]
}
foreach corner {slow fast} {
  puts [format "axi_clk root delayed by %d buffers: handshake at %.1f ps (axi half) and %.1f ps (core half) at %s" \
    $added [register_mean axi_clk $corner u_axi_port.*] [register_mean core_clk $corner u_request_port.*] $corner]
}

# Each shared fakeram is clocked about 90 ps ahead of the register mean at SS
# (45 ps or more at FF), which covers most of its 50 ps hold time on every
# input. Its branch starts at an ungated tree buffer that arrives early
# enough, runs through a feed buffer to a buffer beside the macro, and takes
# delay buffers until it arrives on time.
proc tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set advance 90.0
set mean [register_mean core_clk slow]
set target [expr {$mean - $advance}]
set fast_mean [register_mean core_clk fast]
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [tree_root $net] ne "core_clk"} continue
  lassign [$inst getLocation] x y
  lappend taps [list $net [pin_arrival [$inst getName]/Y slow] $x $y]
}

# The tap for a branch of a given delay arrives that much ahead of the target
# and lies near the macro, since a long wire keeps little advance at FF.
proc pick_tap {x y branch} {
  global taps target
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set spare [expr {$target - $branch - $arrival}]
    if {$spare < 0} continue
    set cost [expr {$spare + 0.4 * [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clock tap arrives $branch ps ahead of the SRAM target"
  }
  return $best
}

set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$tag]
set index 0
dict for {name root} $sram_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lassign [pick_tap $x $y 60.0] tap_net arrival tap_x tap_y

  set feed_net [odb::dbNet_create $block sram_clock_feed_net_$index]
  $feed_net setSigType CLOCK
  set feed [odb::dbInst_create $block $sram_buffer sram_clock_feed_$index]
  $feed setLocation $tap_x $tap_y
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect $tap_net
  [$feed findITerm Y] connect $feed_net

  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  set driver [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $feed_net
  [$driver findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  estimate_parasitics -placement

  # An early branch takes delay buffers, a late one moves its feed to an
  # earlier tap with the branch delay just measured. Delay buffers scale
  # less with the corner than the tree does, so a branch that keeps too
  # little advance at FF aims earlier at SS, up to 105 ps ahead.
  set sram_target $target
  set earliest [expr {$mean - 105.0}]
  set latest [expr {$mean - 75.0}]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set arrival [pin_arrival $name/clk slow]
    set fast_advance [expr {$fast_mean - [pin_arrival $name/clk fast]}]
    if {$fast_advance < 48.0} {
      set sram_target [expr {max($earliest, min($sram_target, $arrival - (48.0 - $fast_advance) / 0.6))}]
    }
    if {$arrival < max($sram_target - 10, $earliest)} {
      delay_until [$driver findITerm A] $name/clk [expr {max($sram_target - 5, $earliest)}] 20 sram_clock_delay
      continue
    }
    if {$arrival <= min($sram_target + 10, $latest) && $fast_advance >= 47.0} break

    # a branch short of advance at FF starts 30 ps earlier and takes more delay buffers
    set branch [expr {$arrival - [pin_arrival sram_clock_feed_$index/A slow]}]
    if {$fast_advance < 47.0} {
      set branch [expr {$branch + 30.0}]
    }
    set target $sram_target
    lassign [pick_tap $x $y $branch] tap_net tap_arrival tap_x tap_y
    set target [expr {$mean - $advance}]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $tap_net
    $feed setLocation $tap_x $tap_y
    estimate_parasitics -placement
  }
  puts [format "%s clock from %s, %.1f ps against a target of %.1f ps" \
    $name [[[$feed findITerm A] getNet] getName] [pin_arrival $name/clk slow] $sram_target]
  incr index
}

# clock balance at both corners
proc view_insertion {corner} {
  set upper [string toupper $corner]
  foreach lib $::env(MACRO_LIBS_$upper) {
    if {![string match *encap_pipe* $lib]} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
      error "$lib gives no insertion delay for core_clk"
    }
    return $value
  }
  error "no encap_pipe view for the $corner corner"
}

proc report_balance {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    set mean [register_mean core_clk $corner]
    set insertion [view_insertion $corner]
    puts $report [format "%s core_clk register mean %.1f ps" $corner $mean]
    puts $report [format "%s handshake: axi half %.1f ps, core half %.1f ps" $corner \
      [register_mean axi_clk $corner u_axi_port.*] [register_mean core_clk $corner u_request_port.*]]
    foreach pipe {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
      set arrival [pin_arrival $pipe/core_clk $corner]
      puts $report [format "%s %s pin %.1f ps + insertion %.1f ps = %.1f ps, %+.1f ps against the registers" \
        $corner $pipe $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
    }
  }
  close $report
  puts [exec cat $file]
}

# A missed advance is reported and left to hold repair, which sees every
# corner, so that the stage still writes its database.
proc check_sram_clocks {file} {
  report_sram_clocks core_clk $file
  set report [open $file a]
  dict for {name corners} [sram_clock_advance core_clk] {
    set slow [lindex [dict get $corners slow] 2]
    set fast [lindex [dict get $corners fast] 2]
    if {abs($slow - 90.0) > 20 || $fast < 45.0} {
      set line [format "FAIL %s clock advance %.1f ps at SS, %.1f ps at FF" $name $slow $fast]
      puts $report $line
      puts "WARNING: $line"
    }
  }
  close $report
}

report_balance $::env(OUT_DIR)/reports/cts_balance_tree.rpt
check_sram_clocks $::env(OUT_DIR)/reports/cts_sram_clocks_tree.rpt

# budgets now count from the built tree
set ::clock_tree_built 1
read_constraints

# Extra hold margin on every path (50 ps tried) met 6,556 endpoints and ran
# out of buffers, because nearly every short path on this top keeps under
# 50 ps. Global routing then took hold from two groups only (run
# quinag_encap-r4): up to 30 ps at FF from the header outputs, whose budget
# counts from a register that the routed tree clocks later than the header
# registers, and up to 60 ps at SS from the core-to-AXI crossings, since the
# delay chain at the axi_clk root comes out slower on routed wires. Those two
# groups get that margin here, where the repair runs at placement speed; a
# repair on global-route wires did not finish a pass on 3,389 endpoints in
# 20 minutes. The budgets are then read again.
set_clock_uncertainty -hold [expr {8 + 60}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + 30}] -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_output_delay {*}[at_mean_arrival core_clk] -min -30 [get_ports hdr*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_constraints
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_balance $::env(OUT_DIR)/reports/cts_balance.rpt
check_sram_clocks $::env(OUT_DIR)/reports/cts_sram_clocks.rpt
report_clock_skew
report_stage cts
write_db $::env(OUT_DIR)/cts.odb
