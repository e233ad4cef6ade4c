# The router can stop on a pin beside the new cells that lost its access
# point (DRT-1231), on a net that was not touched (runs encap_pipe-r9 and
# quinag_encap-r12). That pin's cell has its wires removed and the route runs
# again, three times at most. On a partition or macro pin only the nets of
# its pins within 2 um a try are removed: on run quinag_encap-r14 the whole
# partition's 888 nets were removed for one pin, and the router then held at
# 477 markers.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log -> name pin]} {
      error $message
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $name, which is no instance"
    }
    set iterms [$inst getITerms]
    if {[[$inst getMaster] isBlock]} {
      set failing [$inst findITerm $pin]
      if {$failing eq "NULL"} {
        error "DRT-1231 names pin $pin, which $name does not have"
      }
      lassign [$failing getAvgXY] found x y
      set reach [expr {2 * $attempt * [$block getDbUnitsPerMicron]}]
      set iterms [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found other_x other_y
        if {!$found || abs($other_x - $x) + abs($other_y - $y) > $reach} continue
        set iterm
      }]
    }
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      puts "eco route: wires of [$net getName] removed for $name"
    }
  }
}
