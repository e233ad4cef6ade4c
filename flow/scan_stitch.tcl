source $::env(FLOW_DIR)/load.tcl
load_stage $::env(OUT_DIR)/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chains $::env(SCAN_CHAINS)
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > $::env(SCAN_CHAIN_MAX)} {
  error "$length flops a chain, more than $::env(SCAN_CHAIN_MAX)"
}

# Each chain takes a vertical strip of the core, down its west half and back up
# its east half, so that both ends lie at the north edge, which holds the scan
# pins.
proc chain_order {strip} {
  set strip [lsort -real -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
  return [lmap flop [concat $down $up] {lindex $flop 0}]
}

proc port_buffer {name location} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  lassign $location found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set flops [lsort -real -index 1 $flops]
set orphans {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [chain_order [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]

  # scan_in through a buffer to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set input [port_buffer scan_in_buffer_$chain [$port getFirstPinLocation]]
  [$input findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input findITerm Y] connect $net

  foreach inst $order {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  # last flop through a buffer to scan_out, replacing the tie-off from synthesis
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend orphans [[$iterm getInst] getName]
      $iterm disconnect
    }
  }
  set output [port_buffer scan_out_buffer_$chain [$port getFirstPinLocation]]
  [$output findITerm A] connect $net
  [$output findITerm Y] connect $port_net
  puts "scan chain $chain: [llength $order] flops"
}

# remove the tie-off cells that drove scan_out
while {[llength $orphans]} {
  set inst [$block findInst [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$inst eq "NULL"} continue
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {![$iterm isInputSignal] || $input_net eq "NULL"} continue
    foreach driver [$input_net getITerms] {
      if {[$driver isOutputSignal]} { lappend orphans [[$driver getInst] getName] }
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
