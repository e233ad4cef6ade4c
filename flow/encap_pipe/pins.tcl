source $::env(FLOW_DIR)/load.tcl
load_stage $::env(OUT_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

# Pins sit on M5 tracks, evenly spread and centred on their span: the whole
# north edge, and on the south edge the longest run of core row along it. The
# record banks lie against both edges in the east. Every output thus stands
# where a row lies beneath it, so that its buffer can stand at its pin (see the
# global placement stage): the south edge holds only outputs, and on the north
# edge the scan pins come first, in the west.
set m5_pitch 0.048
set m5_offset 0.012
set pin_size [list 0.024 0.192]
proc row_span {y} {
  global dbu
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] != round($y * $dbu)} continue
    set piece [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    if {![llength $best] || [lindex $piece 1] - [lindex $piece 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $piece
    }
  }
  if {![llength $best]} {
    error "no row at y = $y um"
  }
  return $best
}
proc place_row {names y span} {
  global m5_pitch m5_offset pin_size
  lassign $span left right
  set count [llength $names]
  set step [expr {int(($right - $left - 4.0) / $count / $m5_pitch)}]
  set tracks [expr {($count - 1) * $step}]
  set first [expr {int((($left + $right) / 2 - $m5_offset) / $m5_pitch) - $tracks / 2}]
  set track $first
  foreach name $names {
    place_pin -pin_name $name -layer M5 -pin_size $pin_size -force_to_die_boundary \
      -location [list [expr {$m5_offset + $track * $m5_pitch}] $y]
    incr track $step
  }
  puts [format "%d pins every %d M5 tracks from x = %.3f to %.3f um" [llength $names] $step \
    [expr {$m5_offset + $first * $m5_pitch}] [expr {$m5_offset + ($track - $step) * $m5_pitch}]]
}
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc bus {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# north: scan pins, then the write port towards the profile macros in the
# west, and the pointer towards the banks in the east
set north [concat scan_en [bus scan_in 3 0] [bus scan_out 3 0] [bus wr_data 255 0] [bus wr_addr 7 0] \
  [bus wr_sel 2 0] wr_valid core_clk core_rst_n \
  ptr_valid ptr_slot [bus ptr_addr 9 0] [bus ptr_count 1 0] [bus ptr_tag 15 0]]
place_row $north [expr {$die_height - [lindex $pin_size 1] / 2}] [list 0.0 [expr {double([$die dx]) / $dbu}]]

# south: header lanes west to east, each lane with its mask bit
set south {}
for {set lane 0} {$lane < 64} {incr lane} {
  lappend south {*}[lreverse [bus hdr_data [expr {8 * $lane + 7}] [expr {8 * $lane}]]] "hdr_mask\[$lane\]"
}
lappend south hdr_valid {*}[lreverse [bus hdr_tag 15 0]]
place_row $south [expr {[lindex $pin_size 1] / 2}] [row_span $core_bottom]

# every port must have its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(OUT_DIR)/pins.odb
