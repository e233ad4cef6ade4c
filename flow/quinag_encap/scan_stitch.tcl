source $::env(FLOW_DIR)/load.tcl
load_stage $::env(OUT_DIR)/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)]

# Chains 0 to 15 pass through the partitions and are wired in the RTL.
# The top's own flops go on chains 16 to 22 (core_clk) and 23 (axi_clk).
set first_core_chain 16
set core_chains 7
set axi_chain 23

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set flop [list $inst {*}[$inst getLocation]]
  switch [clock_port [$inst findITerm CLK]] {
    core_clk { lappend core_flops $flop }
    axi_clk { lappend axi_flops $flop }
    default { error "[$inst getName] is clocked by neither core_clk nor axi_clk" }
  }
}

# Each core chain takes a vertical slice of the die, down its west half and
# back up its east half. The loop is cut where its ends come nearest the
# chain's scan pins on the west edge. The axi_clk flops all sit in the west
# region.
proc pin_point {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  return [list $x $y]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc chain_order {flops chain} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $flops $half end]]
  set loop [concat $down $up]

  set scan_in [pin_point "scan_in\[$chain\]"]
  set scan_out [pin_point "scan_out\[$chain\]"]
  set best 0
  set best_length ""
  set previous [lindex $loop end]
  for {set index 0} {$index < [llength $loop]} {incr index} {
    set flop [lindex $loop $index]
    set length [expr {[distance [lrange $flop 1 2] $scan_in] + [distance [lrange $previous 1 2] $scan_out]}]
    if {$best_length eq "" || $length < $best_length} {
      set best $index
      set best_length $length
    }
    set previous $flop
  }
  set loop [concat [lrange $loop $best end] [lrange $loop 0 [expr {$best - 1}]]]
  return [lmap flop $loop {lindex $flop 0}]
}

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
for {set slice 0} {$slice < $core_chains} {incr slice} {
  set flops [lrange $core_flops [expr {$slice * $length}] [expr {($slice + 1) * $length - 1}]]
  set chain [expr {$first_core_chain + $slice}]
  dict set chains $chain [chain_order $flops $chain]
}
dict set chains $axi_chain [chain_order $axi_flops $axi_chain]

dict for {chain order} $chains {
  if {[llength $order] > $::env(SCAN_CHAIN_MAX)} {
    error "chain $chain has [llength $order] flops, more than $::env(SCAN_CHAIN_MAX)"
  }
}

# buffers go on the row nearest their point, inside the core
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc add_buffer {master name point} {
  global block core row_height
  lassign $point x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {[$core yMin] + $row_height * round(double($y - [$core yMin]) / $row_height)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# One port buffer can't drive the 200 to 600 um from the west edge to a
# partition within the slew limit, so scan nets that reach more than 100 um
# from their pin get a repeater every 100 um. The repeaters run north along
# the west edge and east just above the partitions, below the monitor.
set repeater_master [$db findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_TAG)]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {100 * $dbu}]
set corridor_x [expr {[$core xMin] + 5 * $dbu}]
set corridor_y [expr {[[[$block findInst u_pipe0] getBBox] yMax] + 3 * $dbu}]

proc repeater_points {pin far} {
  global spacing corridor_x corridor_y
  set corners [list $pin [list $corridor_x [lindex $pin 1]] [list $corridor_x $corridor_y] \
    [list [lindex $far 0] $corridor_y] $far]
  set points {}
  set travelled 0
  set next $spacing
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [distance $from $to]
    while {$next < $travelled + $length} {
      set fraction [expr {double($next - $travelled) / $length}]
      lappend points [lmap start $from finish $to { expr {round($start + $fraction * ($finish - $start))} }]
      incr next $spacing
    }
    incr travelled $length
  }
  return $points
}

# Repeaters go in series between a cell pin and the net that it was on, at
# points given in signal order. The net stays with its other end, and
# repeater 0 is the one nearest the scan pin.
proc insert_repeaters {iterm name points} {
  global block repeater_master
  set net [$iterm getNet]
  set pins {A Y}
  if {[$iterm isOutputSignal]} {
    set points [lreverse $points]
    set pins {Y A}
  }
  $iterm disconnect
  set index 0
  foreach point $points {
    set inst [add_buffer $repeater_master ${name}_$index $point]
    [$inst findITerm [lindex $pins 0]] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    [$inst findITerm [lindex $pins 1]] connect $net
    incr index
  }
  $iterm connect $net
  return $index
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set orphans {}
dict for {chain order} $chains {
  # scan_in through a buffer to the first flop
  set scan_in [pin_point "scan_in\[$chain\]"]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set input [add_buffer $buffer_master scan_in_buffer_$chain $scan_in]
  [$input findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input findITerm Y] connect $net

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  # last flop through a buffer to scan_out, replacing the tie-off from synthesis
  set scan_out [pin_point "scan_out\[$chain\]"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend orphans [$iterm getInst]
      $iterm disconnect
    }
  }
  set output [add_buffer $buffer_master scan_out_buffer_$chain $scan_out]
  [$output findITerm A] connect $net
  [$output findITerm Y] connect $port_net
  puts "scan chain $chain: [llength $order] flops"

  # A chain that starts or ends far from its pins keeps its end buffer beside
  # the end flop, which is where the reordering after the clock tree looks for
  # it, and is reached from the pin through repeaters.
  set first [lindex $order 0]
  set first_point [$first getLocation]
  if {[distance $scan_in $first_point] > $spacing} {
    $input setLocation {*}$first_point
    set points [concat [list $scan_in] [repeater_points $scan_in $first_point]]
    set count [insert_repeaters [$input findITerm A] scan_in_repeater_$chain $points]
    puts "scan chain $chain: $count repeaters to the first flop"
  }
  set last [lindex $order end]
  set last_point [$last getLocation]
  if {[distance $scan_out $last_point] > $spacing} {
    $output setLocation {*}$last_point
    set points [concat [lreverse [repeater_points $scan_out $last_point]] [list $scan_out]]
    set count [insert_repeaters [$output findITerm Y] scan_out_repeater_$chain $points]
    puts "scan chain $chain: $count repeaters from the last flop"
  }
}

# Timing-driven global placement may already have buffered a scan net of a
# partition. Those buffers come out, leaving the partition pin on the port
# buffer's net, so that only the repeaters drive it.
proc remove_buffers {iterm port_cell} {
  set net [$iterm getNet]
  set nets [list $net]
  set buffers {}
  set entry $iterm
  while 1 {
    set others [lmap other [$net getITerms] { if {$other eq $entry} continue; set other }]
    if {[llength $others] != 1 || [llength [$net getBTerms]]} {
      error "scan net [$net getName] is not a single wire to [$port_cell getName]"
    }
    set cell [[lindex $others 0] getInst]
    if {$cell eq $port_cell} break
    if {![string match BUF* [[$cell getMaster] getName]]} {
      error "[$cell getName] sits on scan net [$net getName]"
    }
    lappend buffers $cell
    set pin [expr {[[[lindex $others 0] getMTerm] getName] eq "A" ? "Y" : "A"}]
    set entry [$cell findITerm $pin]
    set net [$entry getNet]
    lappend nets $net
  }
  if {![llength $buffers]} return
  $iterm disconnect
  foreach cell $buffers {
    odb::dbInst_destroy $cell
  }
  foreach stale [lrange $nets 0 end-1] {
    odb::dbNet_destroy $stale
  }
  $iterm connect $net
  puts "removed [llength $buffers] placement buffers before [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The chains of the partitions run from the west edge to the partitions'
# north edge, so their port nets are repeated the same way.
for {set chain 0} {$chain < $first_core_chain} {incr chain} {
  set partition [$block findInst u_pipe[expr {$chain / 4}]]
  set pin_index [expr {$chain % 4}]
  foreach direction {scan_in scan_out} {
    set port [$block findBTerm "$direction\[$chain\]"]
    set port_cells [lmap iterm [[$port getNet] getITerms] { $iterm getInst }]
    if {[llength $port_cells] != 1} {
      error "$direction\[$chain\] has no single port buffer"
    }
    set iterm [$partition findITerm "$direction\[$pin_index\]"]
    remove_buffers $iterm [lindex $port_cells 0]

    set pin [pin_point "$direction\[$chain\]"]
    set far [iterm_center $iterm]
    if {[distance $pin $far] <= $spacing} continue
    set points [repeater_points $pin $far]
    if {$direction eq "scan_out"} {
      set points [lreverse $points]
    }
    set count [insert_repeaters $iterm ${direction}_repeater_$chain $points]
    puts "scan chain $chain: $count repeaters on $direction"
  }
}

# remove the tie-off cells that drove scan_out
while {[llength $orphans]} {
  set inst [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {![$iterm isInputSignal] || $input_net eq "NULL"} continue
    foreach driver [$input_net getITerms] {
      if {[$driver isOutputSignal]} { lappend orphans [$driver getInst] }
    }
  }
  puts "removing [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

check_supplies -floorplanning
estimate_parasitics -placement
check_constraints
write_db $::env(OUT_DIR)/scan_stitch.odb
