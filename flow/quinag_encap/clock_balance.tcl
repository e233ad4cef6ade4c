# Clock balance of the top on the routed wires, sourced by the ECO stage
# with the route stage's extracted parasitics loaded.
#
# The tree stage sizes the pads of delay buffers in front of each register
# group, and the branches of the shared SRAMs, on placement estimates. On
# the routed wires of run quinag_encap-r10 the groups then lay -57.5 to
# +28.5 ps from the sites' registers at SS, and the clock gates behind one
# group's tap lay up to 114 ps apart, since the tree builder does not balance
# gated branches against each other. The shadow SRAMs were advanced only
# 8.7 to 19.5 ps at SS. Here every pad is set again on the extracted wires:
#   - each site's pin buffer gains delay buffers up to the latest site;
#   - a group's tap loses or gains delay buffers in front of it, so that its
#     latest clock gate, or its registers, come to the sites' mean arrival
#     (the pin arrival plus the mean insertion delay of the partition's registers);
#   - each clock gate behind the tap then gains buffers in front of its
#     clock pin up to that arrival;
#   - each SRAM branch loses or gains buffers until the SRAM is advanced
#     90 ps at SS against that arrival, and 47 ps or more at FF.
# Counts are chosen at SS and FF together, with the delay of one buffer
# measured on the pads already in place.
#
# balance_clocks first gives a buffer halfway to the clock pins whose slew
# at SS is over 55 ps (at TT, signoff allows 60): in run quinag_encap-r10
# they sat up to 80 um from their leaf buffer. balance_electrical, run after
# the flow's repair, does the same for any load still over 0.30 ns at SS:
# there the scan enable reached the clock gates' SE pins over 100 um of wire
# with a slew of 0.49 ns, and the flow's repair left it.
#
# The procedures expect ::balance_tag (the Vt tag of the cells) and append
# the name of every new or touched net to ::balance_nets, which the ECO stage
# routes again.

set balance_pad_cell BUFx2_ASAP7_75t_$::balance_tag
set balance_split_cell BUFx4_ASAP7_75t_$::balance_tag
set balance_count 0
set balance_nets {}

proc balance_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# arrival in ps of the rising clock edge at a pin, at one corner
proc balance_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk]} {
    set clocks [dict keys $arrivals]
    if {![llength $clocks]} {
      error "no clock reaches $pin"
    }
    return [sta::time_sta_ui [dict get $arrivals [lindex $clocks 0] $corner]]
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

source $::env(FLOW_DIR)/quinag_encap/partition_insertion.tcl

# the sites' registers: pin arrival plus the partition's mean insertion delay
proc balance_target {} {
  sta::worst_slack_cmd max
  set target {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach index {0 1 2 3} {
      set sum [expr {$sum + [balance_arrival u_pipe$index/core_clk $corner] + [partition_insertion $corner]}]
    }
    dict set target $corner [expr {$sum / 4}]
  }
  return $target
}

# register clock pins below a net, through buffers and inverters but not gates
proc balance_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

proc balance_mean {pins} {
  sta::worst_slack_cmd max
  set mean {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [balance_arrival $pin $corner]}]
    }
    dict set mean $corner [expr {$sum / [llength $pins]}]
  }
  return $mean
}

# the delay buffers directly in front of an input pin, nearest first
proc balance_pads {iterm} {
  set pads {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clock_pad_* [$inst getName]] && ![string match balance_pad_* [$inst getName]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend pads $inst
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}

# A pad's delay at each corner, the median over the pads of the tree stage.
proc balance_pad_delay {} {
  sta::worst_slack_cmd max
  set delays {slow {} fast {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_pad_* [$inst getName]]} continue
    set name [$inst getName]
    foreach corner {slow fast} {
      dict lappend delays $corner [expr {[balance_arrival $name/Y $corner] - [balance_arrival $name/A $corner]}]
    }
  }
  if {[llength [dict get $delays slow]] < 10} {
    error "only [llength [dict get $delays slow]] delay buffers to measure a pad's delay on"
  }
  return [dict map {corner values} $delays {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
  }]
}

# nets are kept by name, since a later removal may destroy a net touched before
proc balance_touch {net} {
  if {[$net getName] ni $::balance_nets} {
    lappend ::balance_nets [$net getName]
  }
}

# count > 0 adds delay buffers in front of an input pin, count < 0 removes
# that many of the pads in front of it
proc balance_pad {iterm count} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$count < 0} {
    set pads [balance_pads $iterm]
    if {[llength $pads] < -$count} {
      error "[$inst getName]/$pin has [llength $pads] pads, $count asked"
    }
    foreach pad [lrange $pads 0 [expr {-$count - 1}]] {
      set output [$iterm getNet]
      set input [[$pad findITerm A] getNet]
      $iterm disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      $iterm connect $input
      balance_touch $input
    }
    return
  }
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr ::balance_count
    insert_buffer -buffer_cell $::balance_pad_cell -load_pins [get_pins [$inst getName]/$pin] \
      -location [list [balance_microns $x] [balance_microns $y]] \
      -buffer_name balance_pad_$::balance_count -net_name balance_pad_net_$::balance_count
    set pad [[[$iterm getNet] getFirstOutput] getInst]
    foreach net [list [[$pad findITerm A] getNet] [[$pad findITerm Y] getNet]] {
      $net setSigType CLOCK
      balance_touch $net
    }
  }
}

# clock gates below a net, through buffers and inverters
proc balance_gates {net} {
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $iterm
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $gates
}

# the count of pads (n >= 0) that brings errors {slow e fast e} nearest to 0,
# and the worst remaining error
proc balance_best {errors step {most 24}} {
  set best 0
  set best_error 1e30
  for {set count 0} {$count <= $most} {incr count} {
    set worst [expr {max(abs([dict get $errors slow] + $count * [dict get $step slow]), \
      abs([dict get $errors fast] + $count * [dict get $step fast]))}]
    if {$worst < $best_error - 0.5} {
      set best $count
      set best_error $worst
    }
  }
  return [list $best $best_error]
}

proc balance_shift {errors step count} {
  return [dict map {corner value} $errors {expr {$value + $count * [dict get $step $corner]}}]
}

# The sites: each pin buffer takes pads up to the latest site.
proc balance_sites {step report} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set arrivals {}
  foreach index {0 1 2 3} {
    foreach corner {slow fast} {
      dict set arrivals $index $corner [balance_arrival u_pipe$index/core_clk $corner]
    }
  }
  set latest {}
  foreach corner {slow fast} {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {dict get $arrivals $index $corner}]]
  }
  foreach index {0 1 2 3} {
    set errors [dict map {corner value} [dict get $arrivals $index] {expr {$value - [dict get $latest $corner]}}]
    lassign [balance_best $errors $step 4] count remaining
    set expected [balance_shift $errors $step $count]
    puts $report [format "site u_pipe%d pin %+6.1f/%+6.1f ps at SS/FF against the latest, %d pads, %+6.1f/%+6.1f ps expected" \
      $index [dict get $errors slow] [dict get $errors fast] $count [dict get $expected slow] [dict get $expected fast]]
    if {$count} {
      balance_pad [[$block findInst u_pipe${index}_clock_buffer] findITerm A] $count
    }
  }
}

# Register groups: every tap of the tree stage (named after its group), with
# its clock gates or its registers.
proc balance_groups {target step report} {
  set block [ord::get_db_block]
  foreach tap [$block getInsts] {
    if {![string match *_clock [$tap getName]] || ![string match BUF* [[$tap getMaster] getName]]} continue
    set tap_net [[$tap findITerm Y] getNet]
    set units {}
    set gates [balance_gates $tap_net]
    set gated [expr {[llength $gates] > 0}]
    foreach iterm $gates {
      set inst [$iterm getInst]
      set pins [balance_registers [[$inst findITerm GCLK] getNet]]
      if {[llength $pins]} {
        dict set units [$inst getName] [list $iterm [balance_mean $pins] [llength $pins]]
      }
    }
    if {$gated && [llength [balance_registers $tap_net]]} {
      error "[$tap getName] clocks both gates and registers"
    }
    if {!$gated} {
      set pins [balance_registers $tap_net]
      if {![llength $pins]} continue
      dict set units [$tap getName] [list "" [balance_mean $pins] [llength $pins]]
    }
    if {![dict size $units]} continue
    set errors [dict map {name unit} $units {
      dict map {corner mean} [lindex $unit 1] {expr {$mean - [dict get $target $corner]}}
    }]

    # The tap moves by whole pads (remove at most what it has), the gates
    # then each take their own pads; the tap's shift that leaves the smallest
    # worst error wins.
    set available [llength [balance_pads [$tap findITerm A]]]
    # shifts are tried from none outwards, and a larger one must gain a
    # picosecond, so that no pad moves without cause
    set best_shift 0
    set best_error 1e30
    set best_counts {}
    set shifts 0
    for {set distance 1} {$distance <= max($available, 8)} {incr distance} {
      if {$distance <= $available} { lappend shifts -$distance }
      if {$distance <= 8} { lappend shifts $distance }
    }
    foreach shift $shifts {
      set worst 0.0
      set counts {}
      dict for {name error} $errors {
        set shifted [balance_shift $error $step $shift]
        if {$gated} {
          lassign [balance_best $shifted $step] count remaining
        } else {
          set count 0
          set remaining [expr {max(abs([dict get $shifted slow]), abs([dict get $shifted fast]))}]
        }
        dict set counts $name $count
        set worst [expr {max($worst, $remaining)}]
      }
      if {$worst < $best_error - 1.0} {
        set best_shift $shift
        set best_error $worst
        set best_counts $counts
      }
    }
    puts $report [format "group %s: %+d pads at the tap (%d in place), worst expected error %.1f ps" \
      [$tap getName] $best_shift $available $best_error]
    dict for {name unit} $units {
      lassign $unit iterm mean registers
      set error [dict get $errors $name]
      set count [dict get $best_counts $name]
      set expected [balance_shift [balance_shift $error $step $best_shift] $step $count]
      puts $report [format "  %-40s %4d registers %+6.1f/%+6.1f ps at SS/FF, %d pads, %+6.1f/%+6.1f ps expected" \
        $name $registers [dict get $error slow] [dict get $error fast] $count \
        [dict get $expected slow] [dict get $expected fast]]
    }
    if {$best_shift} {
      balance_pad [$tap findITerm A] $best_shift
    }
    dict for {name count} $best_counts {
      if {$count} {
        balance_pad [lindex [dict get $units $name] 0] $count
      }
    }
  }
}

# SRAM branches: 90 ps of advance at SS against the sites' arrival, which
# the register groups now meet, and 47 ps or more at FF
proc balance_srams {target step report} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  foreach driver [$block getInsts] {
    if {![string match sram_clock_buffer_* [$driver getName]]} continue
    set sram ""
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        set sram [[$iterm getInst] getName]
      }
    }
    if {$sram eq ""} {
      error "[$driver getName] drives no SRAM"
    }
    set advance [dict map {corner value} $target {expr {$value - [balance_arrival $sram/clk $corner]}}]
    set available [llength [balance_pads [$driver findITerm A]]]
    set best 0
    set best_cost 1e30
    for {set count -$available} {$count <= 8} {incr count} {
      set slow [expr {[dict get $advance slow] - $count * [dict get $step slow]}]
      set fast [expr {[dict get $advance fast] - $count * [dict get $step fast]}]
      set cost [expr {abs($slow - 90.0) + 4 * max(0.0, 47.0 - $fast)}]
      if {$cost < $best_cost - 0.5} {
        set best $count
        set best_cost $cost
      }
    }
    puts $report [format "sram %-28s advance %6.1f/%6.1f ps at SS/FF, %+d pads (%d in place), %6.1f/%6.1f ps expected" \
      $sram [dict get $advance slow] [dict get $advance fast] $best $available \
      [expr {[dict get $advance slow] - $best * [dict get $step slow]}] [expr {[dict get $advance fast] - $best * [dict get $step fast]}]]
    if {$best} {
      balance_pad [$driver findITerm A] $best
    }
  }
}

proc balance_iterm {pin} {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    error "pin $pin matches [llength $found] pins"
  }
  set iterm [sta::sta_to_db_pin $found]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "pin $pin is no cell pin in the database"
  }
  return $iterm
}

# slew at one pin in ps, the worse edge at the worse corner (the slow one)
proc balance_slew {pin} {
  return [get_property [get_pins $pin] slew_max]
}

# A buffer halfway between a net's driver and a far group of its loads,
# driving that group.
proc balance_split {net loads report reason} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$net getName] has no driving cell"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {($x / [llength $loads] + $driver_x) / 2}]
  set y [expr {($y / [llength $loads] + $driver_y) / 2}]
  incr ::balance_count
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $::balance_split_cell -load_pins $pins \
    -location [list [balance_microns $x] [balance_microns $y]] \
    -buffer_name balance_split_$::balance_count -net_name balance_split_net_$::balance_count
  set inst [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  set output [[$inst findITerm Y] getNet]
  $output setSigType [$net getSigType]
  balance_touch $net
  balance_touch $output
  puts $report [format "split %s: %d loads from %s, buffer at %.1f %.1f um (%s)" [$net getName] [llength $loads] \
    [[$driver getInst] getName] [balance_microns $x] [balance_microns $y] $reason]
}

# The loads of a net whose slew at SS is over a limit, with every load within
# 20 um of one of them, in one group per net.
proc balance_far_loads {limit pattern report} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach pin $pattern {
    if {[balance_slew $pin] <= $limit} continue
    set iterm [balance_iterm $pin]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {name bad} $groups {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      foreach other $bad {
        lassign [$other getAvgXY] found other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= 20 * $dbu} {
          lappend loads $iterm
          break
        }
      }
    }
    balance_split $net $loads $report [format "%d loads over %.0f ps at SS" [llength $bad] $limit]
  }
}

proc balance_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[[$clock getNet] getSigType] ne "CLOCK"} continue
    lappend pins [$inst getName]/CLK
  }
  return $pins
}

# pins with a max slew violation at any corner, from the report
proc balance_slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed slew report line: $line"
    }
  }
  close $handle
  return $pins
}

# With split 0, only pads are set. A split buffer's new wires are unknown
# until they are extracted, while a pad sits beside the pin that it feeds.
proc balance_clocks {report_file {split 1} {cluster 0}} {
  set report [open $report_file w]
  set step [balance_pad_delay]
  puts $report [format "one delay buffer: %.1f ps at SS, %.1f ps at FF (median of the tree stage's pads)" \
    [dict get $step slow] [dict get $step fast]]

  # slew first, since the split buffers move their loads' arrival
  if {$split} {
    balance_far_loads 55.0 [balance_clock_pins] $report
  }
  if {$cluster} {
    balance_cluster_leaves 55.0 $report
  }

  balance_sites $step $report
  set target [balance_target]
  puts $report [format "sites: %.1f ps at SS, %.1f ps at FF" [dict get $target slow] [dict get $target fast]]
  balance_groups $target $step $report
  balance_srams $target $step $report
  close $report
  puts [exec cat $report_file]
}

# Loads whose slew at SS is still over 0.30 ns after the flow's repair, on
# the extracted wires of the nets that it left as they were.
# A driver over the limit counts by its loads: on run quinag_encap-r13 two
# inverters drove partition inputs 128 um away at 0.340 ns, and the
# partition's input pins carry no limit of their own.
proc balance_electrical {report_file} {
  set report [open $report_file w]
  set violators {}
  foreach pin [balance_slew_violators [file rootname $report_file]_before.rpt] {
    set iterm [balance_iterm $pin]
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set name [[$load getInst] getName]/[[$load getMTerm] getName]
        if {$name ni $violators} {
          lappend violators $name
        }
      }
      continue
    }
    if {$pin ni $violators} {
      lappend violators $pin
    }
  }
  puts $report "[llength $violators] input pins over their slew limit"
  balance_far_loads 300.0 $violators $report
  close $report
  puts [exec cat $report_file]
}

# Clock leaves whose sinks lie far apart. A clock pin whose slew at SS is over
# the limit sits on a leaf that spans up to 140 um (run quinag_encap-r11, where
# a split buffer halfway had taken the whole leaf and made it worse). Its
# sinks are grouped by place, every group more than 15 um from the driver gets
# a buffer at its centre, and the driver is upsized to drive the long wires
# to them.
proc balance_cluster_leaves {limit report} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cluster_master BUFx8_ASAP7_75t_$::balance_tag
  set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::balance_tag]
  set nets {}
  foreach pin [balance_clock_pins] {
    if {[balance_slew $pin] <= $limit} continue
    set net [[balance_iterm $pin] getNet]
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $name has no driving cell"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    # greedy groups: a load joins the first group whose first load is
    # within 12 um, or starts one
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set placed 0
      set index 0
      foreach group $groups {
        lassign [lindex $group 0] seed_x seed_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= 12 * $dbu} {
          lset groups $index [concat $group [list [list $x $y $iterm]]]
          set placed 1
          break
        }
        incr index
      }
      if {!$placed} {
        lappend groups [list [list $x $y $iterm]]
      }
    }
    set moved 0
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      set far 0
      foreach load $group {
        lassign $load x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {abs($x - $driver_x) + abs($y - $driver_y) > 15 * $dbu} {
          set far 1
        }
      }
      if {!$far} continue
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set pins [lmap load $group {
        set iterm [lindex $load 2]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      incr ::balance_count
      insert_buffer -buffer_cell $cluster_master -load_pins $pins \
        -location [list [balance_microns $x] [balance_microns $y]] \
        -buffer_name balance_leaf_$::balance_count -net_name balance_leaf_net_$::balance_count
      set output [[lindex $group 0 2] getNet]
      $output setSigType CLOCK
      balance_touch $output
      # Behind the leaf driver the group would pass one stage more than the
      # rest of its leaf (site_sel 100 ps late at SS on the global-route
      # estimate), so the group's buffer is fed beside a tree buffer instead.
      # A group's tap keeps it behind, since the pads go in front of the tap.
      set leaf_driver [$driver getInst]
      if {[string match clkbuf_* [$leaf_driver getName]]} {
        set input [[[$output getFirstOutput] getInst] findITerm A]
        $input disconnect
        $input connect [[$leaf_driver findITerm A] getNet]
        balance_touch [$input getNet]
      }
      incr moved
    }
    if {$moved} {
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne [$driver_master getName]} {
        $inst swapMaster $driver_master
      }
      balance_touch $net
    }
    puts $report [format "leaf %s: %d groups, %d with a buffer of their own, driver %s" $name [llength $groups] $moved \
      [[[$driver getInst] getMaster] getName]]
  }
}

# The leaf buffers of balance_cluster_leaves hang at the end of long wires.
# In run quinag_encap-r11, where they also hung behind their old leaf's
# driver, the registers behind them arrived up to 98.9 ps after the register
# mean at SS.
# A leaf buffer whose registers arrive more than 25 ps after the sites' mean
# moves its input up the clock path, to the net whose driver is that much
# earlier, as near as one buffer allows, within 80 um.
proc balance_feeds {target report} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match balance_leaf_* [$inst getName]]} continue
    set pins [balance_registers [[$inst findITerm Y] getNet]]
    foreach gate [balance_gates [[$inst findITerm Y] getNet]] {
      set pins [concat $pins [balance_registers [[[$gate getInst] findITerm GCLK] getNet]]]
    }
    if {![llength $pins]} continue
    set mean [balance_mean $pins]
    set late [expr {[dict get $mean slow] - [dict get $target slow]}]
    if {$late <= 25.0} continue
    set input [$inst findITerm A]
    set here [balance_arrival [$inst getName]/A slow]
    lassign [$inst getLocation] x y
    # walk up through buffers and note each net's arrival and distance
    set best ""
    set best_error [expr {abs($late)}]
    set net [$input getNet]
    for {set steps 0} {$steps < 12} {incr steps} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set up [$driver getInst]
      if {![string match BUF* [[$up getMaster] getName]]} break
      set net [[$up findITerm A] getNet]
      set up_driver [$net getFirstOutput]
      if {$up_driver eq "NULL"} break
      lassign [[$up_driver getInst] getLocation] up_x up_y
      set distance [expr {double(abs($up_x - $x) + abs($up_y - $y)) / $dbu}]
      if {$distance > 80.0} continue
      set earlier [expr {$here - [balance_arrival [[$up_driver getInst] getName]/[[$up_driver getMTerm] getName] slow]}]
      set error [expr {abs($late - $earlier)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_gain $earlier
      }
    }
    if {$best eq ""} {
      puts $report [format "feed %s: %d registers %.1f ps late at SS, no earlier net within 80 um" [$inst getName] [llength $pins] $late]
      continue
    }
    balance_touch [$input getNet]
    $input disconnect
    $input connect $best
    balance_touch $best
    puts $report [format "feed %s: %d registers %.1f ps late at SS, input moved to %s, %.1f ps earlier" \
      [$inst getName] [llength $pins] $late [$best getName] $best_gain]
  }
}
