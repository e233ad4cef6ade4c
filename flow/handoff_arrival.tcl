# The reference registers of a level's port budgets, for the hand-off SDC.
# A level's SDC takes its budgets from the sign-off tool's at_mean_arrival,
# which names the register whose clock arrival lies nearest the mean of its
# clock's registers at every corner. This session loads the routed database
# with its parasitics at the slow, typical and fast corners, reads the SDC of
# one mode (HANDOFF_SDC), and writes each clock's reference pin to
# HANDOFF_ARRIVALS, one "CLOCK PIN" line each, and the worst setup and hold
# slack at each corner to HANDOFF_ARRIVALS.slack. scripts/handoff_sdc.py then
# writes the SDC with those pins in place of the helper.
#
# With HANDOFF_CHECK naming that written SDC, the session reads it instead,
# without the helpers, and fails unless its worst slacks equal
# those of the mode's SDC.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT_DIR)/final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(OUT_DIR)/final.spef
}

proc handoff_slacks {} {
  global corners
  set slacks {}
  foreach corner $corners {
    foreach side {max min} {
      lappend slacks [list $corner $side [format %.3f [sta::worst_slack -$side -corner $corner]]]
    }
  }
  return $slacks
}

set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_CHECK)]} {
  # The helpers are not loaded here: a call that was left would fail, and
  # scripts/handoff_sdc.py leaves no source line.
  utl::teeStringBegin
  read_sdc $::env(HANDOFF_CHECK)
  set log [utl::teeStringEnd]
  if {[regexp -line {.*(not found|no valid objects).*} $log line]} {
    error "$::env(HANDOFF_CHECK) names an object that matches nothing: $line"
  }
  set_propagated_clock [all_clocks]
  set expected [string trim [exec cat $::env(HANDOFF_ARRIVALS).slack]]
  set slacks [join [handoff_slacks] "\n"]
  if {$slacks ne $expected} {
    error "$::env(HANDOFF_CHECK) times the level otherwise than $::env(HANDOFF_SDC):\n$slacks\nagainst\n$expected"
  }
  puts "$::env(HANDOFF_CHECK): worst slacks equal those of $::env(HANDOFF_SDC) at corners $corners"
  exit 0
}

set ::handoff_arrivals {}
# the SDC sources the helper; its at_mean_arrival is wrapped once it is there
proc handoff_wrap {} {
  if {[info commands ::handoff_at_mean_arrival] ne "" || [info commands ::at_mean_arrival] eq ""} return
  rename ::at_mean_arrival ::handoff_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::handoff_at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "at_mean_arrival $clock gave no reference pin: $words"
    }
    set name [get_full_name [lindex $words [expr {$index + 1}]]]
    # bus brackets are glob classes to get_pins: the pattern escapes them,
    # and must find that pin alone
    set pattern [string map {[ \\[ ] \\]} $name]
    set found [get_pins -quiet $pattern]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} {
      error "the pattern $pattern does not find $name alone"
    }
    lappend ::handoff_arrivals [list $clock $pattern]
    return $words
  }
}
rename source handoff_source
proc source {args} {
  set result [uplevel 1 [list handoff_source {*}$args]]
  handoff_wrap
  return $result
}
utl::teeStringBegin
read_sdc $::env(HANDOFF_SDC)
set log [utl::teeStringEnd]
rename source ""
rename handoff_source source
if {[regexp -line {.*(not found|no valid objects).*} $log line]} {
  error "$::env(HANDOFF_SDC) names an object that matches nothing: $line"
}
if {![llength $::handoff_arrivals]} {
  error "$::env(HANDOFF_SDC) called at_mean_arrival nowhere"
}
set out [open $::env(HANDOFF_ARRIVALS) w]
foreach entry $::handoff_arrivals {
  puts $out [join $entry " "]
}
close $out
set_propagated_clock [all_clocks]
set out [open $::env(HANDOFF_ARRIVALS).slack w]
puts $out [join [handoff_slacks] "\n"]
close $out
puts "reference pins of $::env(HANDOFF_SDC) at corners $corners:"
puts [exec cat $::env(HANDOFF_ARRIVALS)]
puts [exec cat $::env(HANDOFF_ARRIVALS).slack]
