# Top clock structure. core_clk runs from its port along the north strip to
# the middle of the partition row and splits twice into a tree whose four
# leaves stand above the partitions' clock pins, so that the sites are clocked
# alike. The strip registers hang on those leaves and on the leaves of a
# like tree in the south strip, each group behind a pad of delay buffers that
# stands in for a partition's insertion delay.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tag $::env(PRIMARY_TAG)
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$tag]
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$tag]
set pad_cell BUFx2_ASAP7_75t_$tag
# a delay cell, which the flow's dont-use list keeps out of repairs
set bulk_cell HB4xp67_ASAP7_75t_$tag

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a buffer at the row point nearest (x, y) in um, from one net to another
proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[row_point_near [dbu $x] [dbu $y]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# a run of buffers from one point to another, one every stage length or less
proc clock_line {prefix master from to input {stage 62.0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $stage)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set output [clock_net ${prefix}_net_$index]
    clock_buffer ${prefix}_$index $master [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net $output
    set net $output
  }
  return $net
}

proc sink_center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + [microns $inst_x]}]
    set y [expr {$y + [microns $inst_y]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# sites, west to east
set sites {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_pipe$index]
  set box [$inst getBBox]
  lassign [[$inst findITerm core_clk] getAvgXY] found pin_x pin_y
  lappend sites [dict create name u_pipe$index left [microns [$box xMin]] right [microns [$box xMax]] \
    bottom [microns [$box yMin]] top [microns [$box yMax]] pin_x [microns $pin_x] pin_y [microns $pin_y]]
}
set west_edge [dict get [lindex $sites 0] left]
set site_top [dict get [lindex $sites 0] top]
set site_bottom [dict get [lindex $sites 0] bottom]
set trunk_y [expr {$site_top + 14.0}]

# sinks of core_clk by group: the partitions, and the top's registers by
# region (west, or the north or south strip of the nearest site) and by
# whether a clock gate stands in front of them
proc nearest_site {x} {
  global sites
  set best 0
  set best_distance 1e30
  set index 0
  foreach site $sites {
    set distance [expr {abs($x - ([dict get $site left] + [dict get $site right]) / 2)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc sink_groups {port} {
  global west_edge site_top site_bottom
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [string match fakeram* $master]} continue
    if {$master eq "encap_pipe"} {
      dict lappend groups [$inst getName] $iterm
      continue
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set kind [expr {[string match ICG* $master] ? "gated" : "plain"}]
    if {$x < $west_edge - 6.0} {
      dict lappend groups west_$kind $iterm
    } elseif {$y > ($site_top + $site_bottom) / 2} {
      dict lappend groups north[nearest_site $x]_$kind $iterm
    } else {
      dict lappend groups south[nearest_site $x]_$kind $iterm
    }
  }
  return $groups
}

proc region_of {x y} {
  global west_edge site_top site_bottom
  if {$x < $west_edge - 6.0} { return west }
  if {$y > ($site_top + $site_bottom) / 2} { return north[nearest_site $x] }
  return south[nearest_site $x]
}

# A clock gate whose registers lie in more than one region gets a copy for
# each further region, at the centre of that region's registers, so that each
# group's tree stays in its region. The broadcast queue's gate stands in the
# west region, and its tree clocked site_sel, placed by the sites, 114 ps
# after the write-data registers that it feeds (run quinag_encap-r9).
foreach port {core_clk axi_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set regions {}
    foreach sink [$gated_net getITerms] {
      if {[$sink isOutputSignal]} continue
      lassign [[$sink getInst] getLocation] x y
      dict lappend regions [region_of [microns $x] [microns $y]] $sink
    }
    if {[dict size $regions] < 2} continue
    set largest ""
    dict for {region sinks} $regions {
      if {$largest eq "" || [llength $sinks] > [llength [dict get $regions $largest]]} { set largest $region }
    }
    dict for {region sinks} $regions {
      if {$region eq $largest} continue
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [clock_net [$gated_net getName]_$region]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $copy_net
      }
      lassign [sink_center $sinks] x y
      $copy setLocation {*}[row_point_near [dbu $x] [dbu $y]]
      $copy setPlacementStatus PLACED
      puts "[$gate getName]: copy for [llength $sinks] registers in $region"
    }
  }
}

set core_net [[$block findBTerm core_clk] getNet]
set core_groups [sink_groups core_clk]
foreach {name iterms} $core_groups {
  foreach iterm $iterms { $iterm disconnect }
}
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_groups {}
foreach {name iterms} [sink_groups axi_clk] {
  dict set axi_groups axi_$name $iterms
  foreach iterm $iterms { $iterm disconnect }
}

# trunk from the port to the middle of the partition row
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set root_x [expr {[microns $port_x] + 2.0}]
set root_y [microns $port_y]
set root_net [clock_net core_clk_root_net]
clock_buffer core_clk_root $trunk_master $root_x $root_y $core_net $root_net
set middle [expr {([dict get [lindex $sites 0] pin_x] + [dict get [lindex $sites 3] pin_x]) / 2}]
set middle_net [clock_line core_clk_trunk $trunk_master [list $root_x $root_y] [list $middle $trunk_y] $root_net]

# two levels of equal branches to four leaves along a strip
proc strip_tree {prefix y source} {
  global sites middle trunk_y trunk_master
  set leaves {}
  foreach half {west east} first {0 2} {
    set left_x [dict get [lindex $sites $first] pin_x]
    set right_x [dict get [lindex $sites [expr {$first + 1}]] pin_x]
    set branch_x [expr {($left_x + $right_x) / 2}]
    set branch_net [clock_line ${prefix}_${half} $trunk_master [list $middle $y] [list $branch_x $y] $source]
    foreach index [list $first [expr {$first + 1}]] {
      set pin_x [dict get [lindex $sites $index] pin_x]
      dict set leaves $index [clock_line ${prefix}_leaf$index $trunk_master [list $branch_x $y] [list $pin_x $y] $branch_net]
    }
  }
  return $leaves
}
set north_leaves [strip_tree core_clk_north $trunk_y $middle_net]

# The south strip has a tree of its own, fed down the channel between the
# middle two sites and back to the middle of the row.
set channel_x [expr {([dict get [lindex $sites 1] right] + [dict get [lindex $sites 2] left]) / 2}]
set south_y [expr {$site_bottom - 6.0}]
set net [clock_line core_clk_south_feed1 $trunk_master [list $middle $trunk_y] [list $channel_x $trunk_y] $middle_net]
set net [clock_line core_clk_south_feed2 $trunk_master [list $channel_x $trunk_y] [list $channel_x $south_y] $net]
set net [clock_line core_clk_south_feed3 $trunk_master [list $channel_x $south_y] [list $middle $south_y] $net]
set south_leaves [strip_tree core_clk_south $south_y $net]

# The west region is clocked from a line back along the north strip from
# the middle, so that its clock passes through as many trunk buffers as the
# sites' does and follows it across corners.
set return_y [expr {$trunk_y + 6.0}]
set west_x [expr {$west_edge - 20.0}]
set west_net [clock_line core_clk_return $trunk_master [list $middle $return_y] [list $west_x $return_y] $middle_net]

# each partition pin from a buffer just above it
foreach site $sites index {0 1 2 3} {
  set name [dict get $site name]
  set net [clock_net ${name}_clock_net]
  clock_buffer ${name}_clock_buffer $tap_master [dict get $site pin_x] [expr {[dict get $site pin_y] + 3.0}] [dict get $north_leaves $index] $net
  foreach iterm [dict get $core_groups $name] { $iterm connect $net }
}

# Every register group gets a tap buffer at its centre, and the balance
# after the tree puts a pad of delay buffers in front of it. A tap further
# than a line's stage from the buffer that feeds it is fed by a line of its
# own. On run quinag_encap-r13 the west groups' taps hung on one wire from
# the end of the return line: its 50 to 60 ps of wire delay, alike at SS and
# FF, left west_plain 41 ps earlier at SS than at FF against the sites,
# which whole pads (18.1 and 10.0 ps) can't bring within 17.6 ps at both,
# and it ended 21.8 ps early at SS.
set tree_nets {}
set group_taps {}
proc group_tap {name group source} {
  global core_groups axi_groups tap_master tree_nets group_taps trunk_master
  if {[dict exists $core_groups $group]} {
    set iterms [dict get $core_groups $group]
  } else {
    set iterms [dict get $axi_groups $group]
  }
  lassign [sink_center $iterms] x y
  lassign [[[$source getFirstOutput] getInst] getLocation] driver_x driver_y
  if {abs([microns $driver_x] - $x) + abs([microns $driver_y] - $y) > 62.0} {
    set source [clock_line ${name}_feed $trunk_master [list [microns $driver_x] [microns $driver_y]] [list $x $y] $source]
  }
  set tap_net [clock_net ${name}_net]
  set tap [clock_buffer $name $tap_master $x $y $source $tap_net]
  foreach iterm $iterms { $iterm connect $tap_net }
  if {[string match *_gated $group]} {
    foreach iterm $iterms {
      lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  } elseif {[llength $iterms] > 1} {
    lappend tree_nets $tap_net
  }
  dict set group_taps $group $tap
}

foreach index {0 1 2 3} {
  foreach kind {plain gated} {
    if {[dict exists $core_groups north${index}_$kind]} {
      group_tap north${index}_${kind}_clock north${index}_$kind [dict get $north_leaves $index]
    }
    if {[dict exists $core_groups south${index}_$kind]} {
      group_tap south${index}_${kind}_clock south${index}_$kind [dict get $south_leaves $index]
    }
  }
}
foreach kind {plain gated} {
  if {[dict exists $core_groups west_$kind]} {
    group_tap west_${kind}_clock west_$kind $west_net
  }
}

# axi_clk follows the same path out and back, a few rows below
lassign [[$block findBTerm axi_clk] getFirstPinLocation] found port_x port_y
set axi_root_net [clock_net axi_clk_root_net]
clock_buffer axi_clk_root $trunk_master [expr {[microns $port_x] + 2.0}] [microns $port_y] $axi_net $axi_root_net
set axi_y [expr {$trunk_y - 6.0}]
set net [clock_line axi_clk_trunk $trunk_master [list [expr {[microns $port_x] + 2.0}] [microns $port_y]] \
  [list $middle $axi_y] $axi_root_net]
set net [clock_line axi_clk_return $trunk_master [list $middle [expr {$axi_y + 3.0}]] [list $west_x [expr {$axi_y + 3.0}]] $net]
foreach group [dict keys $axi_groups] {
  group_tap ${group}_clock $group $net
}

# The gates in the RTL are ICGx1. Driving the root of a 267-register tree,
# the broadcast queue's gate gave a 184 ps slew and 107 ps of delay at global
# routing (run quinag_encap-r8), so every gate that starts a group's tree is
# upsized.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach {group iterms} [concat $core_groups $axi_groups] {
  if {![string match *_gated $group]} continue
  foreach iterm $iterms {
    [$iterm getInst] swapMaster $gate_master
  }
}

detailed_placement
estimate_parasitics -placement
puts "clock structure: [llength $tree_nets] nets for the tree builder, [dict size $group_taps] register groups"
