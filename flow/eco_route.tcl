# The router can stop on a pin beside the new cells that lost its access
# point (DRT-1231), on a net that was not touched (runs encap_pipe-r9 and
# quinag_encap-r12). Four tries at most.
#
# On a cell's pin every signal net of the cell is listed. On a partition or
# macro pin only the nets of that block's pins within 2 um a try are listed
# (on run quinag_encap-r14 the whole partition's 888 nets had been removed
# for one pin). The route then starts again in a new session. The router
# keeps its own copy of the design from one call to the next in a session,
# so a route run again in the session that stopped starts from the stopped
# try's half-routed state. On run quinag_encap-r14 such a second route held
# at 459 markers for 15 passes, while the same round with the same 11 nets
# removed ahead of its first route read 1,648, 282, 209 and 68 markers in its
# first 4 passes. On run quinag_encap-r15 a third route in one session, after
# stops on two register pins, held between 1,622 and 1,684 markers for 9
# passes.
# The nets are added as one line to the file ROUTE_CLEAR and the session
# exits with status 3. The stage's rule in flow/flow.mk deletes that file
# before the first session and starts the session again on status 3. Each
# session removes the wires of every net in the file just ahead of its first
# route.
proc eco_detailed_route {drc_report} {
  if {![info exists ::env(ROUTE_CLEAR)] || $::env(ROUTE_CLEAR) eq ""} {
    error "eco route: ROUTE_CLEAR names no file (set by the stage's rule in flow/flow.mk)"
  }
  set clear_file $::env(ROUTE_CLEAR)
  set block [ord::get_db_block]
  set tries {}
  if {[file exists $clear_file]} {
    set handle [open $clear_file]
    set tries [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
  }
  foreach try $tries {
    foreach name $try {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco route: $clear_file names net $name, which this session does not have"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco route: wires of [llength $try] nets removed ahead of the route, as an earlier session listed"
  }

  for {set attempt [expr {[llength $tries] + 1}]} {1} {incr attempt} {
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
    set failing [$inst findITerm $pin]
    if {$failing eq "NULL"} {
      error "DRT-1231 names pin $pin, which $name does not have"
    }
    lassign [$failing getAvgXY] found x y
    set reach [expr {2 * $attempt * [$block getDbUnitsPerMicron]}]
    set names {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found other_x other_y
      if {[[$inst getMaster] isBlock] && (!$found || abs($other_x - $x) + abs($other_y - $y) > $reach)} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend names [$net getName]
    }
    set names [lsort -unique $names]
    if {![llength $names]} {
      error "eco route: DRT-1231 on $name/$pin, and no net of $name within [expr {2 * $attempt}] um"
    }
    set handle [open $clear_file a]
    puts $handle $names
    close $handle
    puts "eco route: try $attempt stopped on $name/$pin; [llength $names] nets of $name listed for a new session: $names"
    exit 3
  }
}
