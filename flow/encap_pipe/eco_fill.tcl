source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
set ::clock_tree_built 1
load_stage $::env(OUT_DIR)/start.odb
set_dont_use $::env(DONT_USE)
set db [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/start.spef
}
report_stage eco_fill_start

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc pin_shapes {} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

set start_pins [pin_shapes]
set start_outline [outline]
set start_area [cell_area]

# the incremental global route records every change from here on
global_route -start_incremental
remove_fillers
set before [cell_states]

# output lanes: port, output buffer, inverter, header register
proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  return [$iterm getInst]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName], not $pattern"
  }
}

# the register behind a net, through any repair buffers
proc register_behind {net} {
  set inst [driver $net]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver [[$inst findITerm A] getNet]]
  }
  expect_master $inst SDFH*
  return $inst
}

set mask_nets {}
for {set lane 0} {$lane < 64} {incr lane} {
  set port [$block findBTerm "hdr_mask\[$lane\]"]
  set buffer [driver [$port getNet]]
  expect_master $buffer BUF*
  set mask_net [[$buffer findITerm A] getNet]
  set inverter [driver $mask_net]
  expect_master $inverter INV*
  register_behind [[$inverter findITerm A] getNet]
  lappend mask_nets $mask_net
}

set lanes {}
for {set bit 0} {$bit < 512} {incr bit} {
  set port [$block findBTerm "hdr_data\[$bit\]"]
  set buffer [driver [$port getNet]]
  expect_master $buffer BUF*
  set inverter [driver [[$buffer findITerm A] getNet]]
  expect_master $inverter INV*
  set data_net [[$inverter findITerm A] getNet]
  lappend lanes [list $bit $inverter $data_net [register_behind $data_net]]
}
puts "eco_fill: [llength $lanes] header bits and [llength $mask_nets] mask bits found"

# fill byte pins of profile macro 0, unconnected until now
set profile [$block findInst u_profile0.u_macro]
set fill_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
  set iterm [$profile findITerm "rd_out\[[expr {230 + $bit}]\]"]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    error "rd_out\[[expr {230 + $bit}]\] of [$profile getName] is not on a net of its own"
  }
  lappend fill_pins $iterm
}

# The length register gives the clock of edge 5 and the mask register that of
# edge 6, each gated by its stage valid. The fill registers join the leaf and
# the scan enable of the register on that clock nearest to their loads.
proc stage_clock {register} {
  set net [[$register findITerm CLK] getNet]
  if {![regsub {^clknet_leaf_[0-9]+_} [$net getName] {} clock]} {
    error "[$register getName] is not clocked from a leaf of the tree"
  }
  return $clock
}

proc nearest_register {clock x y} {
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![string match "clknet_leaf_*_$clock" [$net getName]]} continue
    lassign [$inst getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register on a leaf of $clock"
  }
  return $best
}

proc mean_location {objects} {
  set sum_x 0
  set sum_y 0
  foreach object $objects {
    lassign [$object getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]]
}

set length_net [[$profile findITerm "rd_out\[229\]"] getNet]
set length_register ""
foreach iterm [$length_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    set length_register [$iterm getInst]
  }
}
if {$length_register eq ""} {
  error "no register loads profile bit 229"
}
set profile_clock [stage_clock $length_register]
set mask_register [register_behind [[[driver [lindex $mask_nets 0]] findITerm A] getNet]]
set header_clock [stage_clock $mask_register]

set mask_inverters [lmap net $mask_nets {$net getFirstOutput}]
set profile_anchor [nearest_register $profile_clock {*}[mean_location $fill_pins]]
set header_anchor [nearest_register $header_clock {*}[mean_location $mask_inverters]]
puts "eco_fill: edge 5 beside [$profile_anchor getName] on $profile_clock"
puts "eco_fill: edge 6 beside [$header_anchor getName] on $header_clock"

# fill registers and the inverter between them
set flop_master [$db findMaster SDFHx1_ASAP7_75t_$::env(PRIMARY_TAG)]
set inverter_master [$db findMaster INVx1_ASAP7_75t_$::env(PRIMARY_TAG)]
set gate_master [$db findMaster OAI21x1_ASAP7_75t_$::env(PRIMARY_TAG)]
set added {}
set profile_registers {}
set header_registers {}
set header_fill_nets {}

proc add_cell {master name anchor} {
  global added
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[row_point_near {*}[$anchor getLocation]]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

for {set bit 0} {$bit < 8} {incr bit} {
  set fill_net [odb::dbNet_create $block [format {fill_byte\[%d\]} $bit]]
  set profile_inverted [odb::dbNet_create $block [format {fill_byte_inverted\[%d\]} $bit]]
  set header_inverted [odb::dbNet_create $block [format {header_fill_inverted\[%d\]} $bit]]

  set register [add_cell $flop_master [format {fill_byte\[%d\]$_DFF_P_} $bit] $profile_anchor]
  connect $register CLK [[$profile_anchor findITerm CLK] getNet]
  connect $register SE [[$profile_anchor findITerm SE] getNet]
  connect $register D [[lindex $fill_pins $bit] getNet]
  connect $register QN $profile_inverted
  lappend profile_registers $register

  set inverter [add_cell $inverter_master fill_inverter_$bit $profile_anchor]
  connect $inverter A $profile_inverted
  connect $inverter Y $fill_net

  set register [add_cell $flop_master [format {u_output.header_fill\[%d\]$_DFF_P_} $bit] $header_anchor]
  connect $register CLK [[$header_anchor findITerm CLK] getNet]
  connect $register SE [[$header_anchor findITerm SE] getNet]
  connect $register D $fill_net
  connect $register QN $header_inverted
  lappend header_registers $register
  lappend header_fill_nets $header_inverted
}

# Each group of eight joins the scan chain just ahead of the register that it
# was placed beside, on the same clock leaf, so no hop crosses to a later leaf.
# An even count keeps the chain's inversion.
proc insert_in_chain {registers successor} {
  set scan_in [$successor findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  foreach register $registers {
    connect $register SI $net
    set net [[$register findITerm QN] getNet]
  }
  $scan_in connect $net
}
insert_in_chain $profile_registers $profile_anchor
insert_in_chain $header_registers $header_anchor

# Each output inverter becomes an OAI21 that ORs the fill byte into an unmapped
# lane: A1 is the lane's mask, A2 the inverted fill bit and B the inverted data.
foreach lane $lanes {
  lassign $lane bit inverter data_net
  set gate [add_cell $gate_master fill_gate_$bit $inverter]
  connect $gate A1 [lindex $mask_nets [expr {$bit / 8}]]
  connect $gate A2 [lindex $header_fill_nets [expr {$bit % 8}]]
  connect $gate B $data_net
  set output [[$inverter findITerm Y] getNet]
  odb::dbInst_destroy $inverter
  connect $gate Y $output
}

global_connect
puts "eco_fill: [llength $added] cells added, 512 inverters removed"

# Repairs see placement parasitics and may change only the new cells, their
# nets and the drivers of those nets. Everything else stays as routed.
set eco_nets {}
set eco_cells {}
foreach inst $added {
  dict set eco_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE} || [$net getSigType] in {POWER GROUND}} continue
    dict set eco_nets [$net getName] 1
    set source [$net getFirstOutput]
    if {$source ne "NULL"} {
      dict set eco_cells [[$source getInst] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# legalize with every unchanged cell locked
set changed {}
dict for {name state} [cell_states] {
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    lappend changed $name
  }
}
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

# nets on a new, resized or moved cell are routed again
set nets {}
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_fill: [llength $changed] cells added or resized, [dict size $nets] nets routed again"
global_route -end_incremental
global_connect

set drc_report $::env(OUT_DIR)/reports/eco_fill_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
check_supplies

# the outline and the pins must be those of the baseline, and the routing clean
if {[outline] ne $start_outline} {
  error "the die or core area changed"
}
if {[pin_shapes] ne $start_pins} {
  error "a pin shape changed"
}
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all {violation type:} [exec cat $drc_report]]
}
if {$markers} {
  write_db $::env(OUT_DIR)/eco_fill_failed.odb
  error "$markers routing markers left, see $drc_report"
}

# header registers take the names of the patched RTL
foreach lane $lanes {
  set register [lindex $lane 3]
  set name [regsub {^hdr_data} [$register getName] {u_output.header_data}]
  if {![$register rename $name]} {
    error "[$register getName] can't be renamed to $name"
  }
}

set area [cell_area]
puts [format "eco_fill: cell area %.2f um2, was %.2f um2 (%+.2f%%)" \
  $area $start_area [expr {100.0 * ($area - $start_area) / $start_area}]]
puts "eco_fill: [expr {[clock seconds] - $start_time}] s"

# The routed database takes the place of the route stage's, and the flow's eco
# and final stages repair it on these extracted wires and fill it.
write_db $::env(OUT_DIR)/route.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/route.spef
