source $::env(FLOW_DIR)/load.tcl
load_stage $::env(OUT_DIR)/scan_swap.odb
set_dont_use $::env(DONT_USE)

# Every port that switches gets a buffer. buffer_ports skips ports under case
# analysis (scan_en) and some others, so those are buffered one by one.
set buffer BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)
buffer_ports -buffer_cell $buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "core_clk"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name [$bterm getName]_buffer
}

# A timing view holds an output as a table of its driver against the load at
# the pin. A wire inside the level between the driver and the pin is part of
# that table at every load, while the next level's load sees it through its
# resistance, so each output's buffer stands at its pin, and any long wire
# lies ahead of the buffer, inside the timed arcs. The buffers move there after
# global placement, which thus places every other cell as it would with the
# buffers free. The buffers of an edge take the rows along it: bit i the row i
# modulo the row count, centred on its pin, with rows enough to keep the band
# at the placement density. A pin with no row beneath it (over a macro) has
# its buffer on the nearest free site of twice as many rows, the farthest pin
# first, ahead of the others.
source $::env(FLOW_DIR)/port_sites.tcl
set bands {south {} north {}}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    # scan_out stays tied until the chains are stitched, which puts its buffer at the pin
    set driver [driver_of $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    error "output [$bterm getName] has no port buffer"
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {$y < [$core yMin]} {
    dict lappend bands south [list $x $buffer]
  } elseif {$y > [$core yMax]} {
    dict lappend bands north [list $x $buffer]
  } else {
    error "output [$bterm getName] is on neither the north nor the south edge"
  }
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

set pinned {}
dict for {edge ports} $bands {
  if {![llength $ports]} continue
  set ports [lsort -integer -index 0 $ports]
  set width 0
  foreach port $ports { incr width [[[lindex $port 1] getMaster] getWidth] }
  set span [expr {max([lindex $ports end 0] - [lindex $ports 0 0], $width / [llength $ports])}]
  set rows [expr {int(ceil($width / ($span * $::env(PLACE_DENSITY))))}]
  set row_y {}
  for {set row 0} {$row < 2 * $rows} {incr row} {
    lappend row_y [expr {$edge eq "south" ? [$core yMin] + $row * $row_height : [$core yMax] - ($row + 1) * $row_height}]
  }

  # pins over a macro, by their distance from the nearest row end
  set blocked {}
  set index 0
  foreach port $ports {
    lassign $port x buffer
    set gap ""
    foreach piece [dict get $row_pieces [lindex $row_y 0]] {
      lassign $piece low high
      set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
      if {$gap eq "" || $distance < $gap} { set gap $distance }
    }
    if {$gap > 0} { lappend blocked [list $gap $index] }
    incr index
  }
  set skip {}
  foreach entry [lsort -real -decreasing -index 0 $blocked] {
    set index [lindex $entry 1]
    lassign [lindex $ports $index] x buffer
    set x [expr {$x - [[$buffer getMaster] getWidth] / 2}]
    set best {}
    foreach y $row_y {
      set run [free_run $buffer $x $y]
      if {![llength $run]} continue
      set cost [expr {[lindex $run 1] * $site_width + abs($y - [lindex $row_y 0])}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $y $run] }
    }
    if {![llength $best]} {
      error "no free site for [$buffer getName] near its pin"
    }
    take_run $buffer [lindex $best 1] [lindex $best 2]
    lappend pinned $buffer
    lappend skip $index
  }

  set index 0
  foreach port $ports {
    lassign $port x buffer
    if {$index ni $skip} {
      place_fixed $buffer [expr {$x - [[$buffer getMaster] getWidth] / 2}] [lindex $row_y [expr {$index % $rows}]]
      lappend pinned $buffer
    }
    incr index
  }
  puts "$edge edge: [llength $ports] output buffers in $rows rows, [llength $skip] of them off a macro's edge"
}
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

check_macros
check_supplies -floorplanning
check_constraints
report_stage global_place
write_db $::env(OUT_DIR)/global_place.odb
