# Rows and free sites of the core, and the port buffers, for stage scripts
# that fix cells at their pins ahead of global placement. Sourced at the
# script's top level: the procedures share its globals.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# row pieces, and the sites that taps and end caps already hold
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      set taken($y,[expr {$x / $site_width}]) 1
    }
  }
}

# nearest free run of sites to x in the row at y: its first site, its
# distance from x in sites and the row piece's orientation, or nothing
proc free_run {inst x y} {
  global row_pieces taken site_width
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  set target [expr {round(double($x) / $site_width)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach start [list [expr {$target + $step}] [expr {$target - $step}]] {
      set piece ""
      foreach candidate [dict get $row_pieces $y] {
        lassign $candidate low high
        if {$start * $site_width >= $low && ($start + $width) * $site_width <= $high} {
          set piece $candidate
        }
      }
      if {$piece eq ""} continue
      set free 1
      for {set index $start} {$index < $start + $width} {incr index} {
        if {[info exists taken($y,$index)]} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $start $step [lindex $piece 2]]
      }
    }
  }
  return {}
}

# the instance on that run, FIRM
proc take_run {inst y run} {
  global taken site_width
  lassign $run start step orient
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  for {set index $start} {$index < $start + $width} {incr index} {
    set taken($y,$index) 1
  }
  $inst setOrient $orient
  $inst setLocation [expr {$start * $site_width}] $y
  $inst setPlacementStatus FIRM
}

# nearest free run of sites to x in the row at y
proc place_fixed {inst x y} {
  set run [free_run $inst $x $y]
  if {![llength $run]} {
    error "no free site for [$inst getName] within 400 sites of ($x, $y)"
  }
  take_run $inst $y $run
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} { return "" }
    set iterm [lindex $loads 0]
  } else {
    set iterm [driver_of $net]
    if {$iterm eq ""} { return "" }
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  return $inst
}
