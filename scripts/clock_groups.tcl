# Mean clock arrival of the top's register groups against the sites'
# registers, at SS and FF, on the routed top with its extracted parasitics.
# A group is a region (west, or the north or south strip of the nearest site)
# and whether a clock gate stands in front of its registers. The sites'
# registers arrive at their partition's clock pin plus the mean insertion
# delay of its registers, which the partition's views stage writes.

source $::env(FLOW_DIR)/load.tcl
set limit $::env(SKEW_LIMIT_PS)
set report_file $::env(REPORT)
set ::clock_tree_built 1
load_stage $::env(DATABASE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/quinag_encap/partition_insertion.tcl

proc arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk]} {
    error "core_clk does not reach $pin"
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

# sites
set sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "encap_pipe"} continue
  set box [$inst getBBox]
  dict set sites [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [expr {double([$box xMin]) / $dbu}]]
}
if {[dict size $sites] != 4} {
  error "found [dict size $sites] partition sites, not 4"
}
set site_names [lsort [dict keys $sites]]
set west_edge [tcl::mathfunc::min {*}[lmap name $site_names {lindex [dict get $sites $name] 3}]]
lassign [dict get $sites [lindex $site_names 0]] center site_bottom site_top

# whether a clock gate stands between a register and the port
proc gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  error "clock path of [[$iterm getInst] getName] is longer than 100 cells"
}

set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk]} continue
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  if {$x < $west_edge - 6.0} {
    set region west
  } else {
    set nearest ""
    set best 1e30
    foreach name $site_names {
      set distance [expr {abs($x - [lindex [dict get $sites $name] 0])}]
      if {$distance < $best} {
        set nearest $name
        set best $distance
      }
    }
    set region [expr {$y > ($site_top + $site_bottom) / 2 ? "north" : "south"}]_$nearest
  }
  set kind [expr {[gated $clock] ? "gated" : "plain"}]
  dict lappend groups ${region}_$kind [$inst getName]/CLK
}

set report [open $report_file w]
set failures 0
foreach corner {slow fast} {
  set total 0.0
  foreach name $site_names {
    set total [expr {$total + [arrival $name/core_clk $corner] + [partition_insertion $corner]}]
  }
  set target [expr {$total / [llength $site_names]}]
  puts $report [format "%-4s %-26s %6s %9s %9s" corner group regs mean_ps skew_ps]
  puts $report [format "%-4s %-26s %6d %9.1f %9.1f" $corner sites [llength $site_names] $target 0.0]
  # the clock at each partition pin, for the integration notes
  foreach name $site_names {
    puts $report [format "%-4s %-26s %6s %9.1f %9s" $corner "pin $name/core_clk" - [arrival $name/core_clk $corner] -]
  }
  foreach group [lsort [dict keys $groups]] {
    set pins [dict get $groups $group]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [arrival $pin $corner]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    set skew [expr {$mean - $target}]
    set verdict ""
    if {abs($skew) > $limit} {
      set verdict "  FAIL"
      incr failures
    }
    puts $report [format "%-4s %-26s %6d %9.1f %9.1f%s" $corner $group [llength $pins] $mean $skew $verdict]
  }
}
if {$failures} {
  puts $report "CLOCK GROUPS FAIL: $failures group means more than $limit ps from the sites"
} else {
  puts $report "CLOCK GROUPS PASS: every group mean within $limit ps of the sites"
}
close $report
puts [exec cat $report_file]
if {$failures} {
  exit 1
}
