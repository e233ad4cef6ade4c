# Hold repair of the top against flat timing.
#
# The partition's timing view has one clock-to-output table for each output,
# taken from the late path, so the top reads a partition output's early
# arrival later than flat timing does. After the sixth ECO round of run
# quinag_encap-r11 the gap reached 15.4 ps at FF at hdr_data[37] of every
# site: the top read +14.4 ps of hold where flat timing read -1.0 ps. Hold
# repair on the views alone cannot see this.
#
# flat_hold_gaps runs the project's flat timing (scripts/flat_timing.tcl) on
# the loaded top, func mode at FF, and reads the hold slack of each data pin
# of the top's registers. Where flat timing reads a pin worse than the view
# and under the margin, the register's clock pin gets that much more hold
# uncertainty, so that the loaded top reads the flat slack there and
# repair_timing -hold buffers exactly those paths.

# Paths that flat timing reads under 4 ps take their gap. The repair then
# brings them to the flow's hold margin like any other path. Flat timing
# reads routed, extracted wires, so its figure needs no larger margin here.
set ::flat_hold_margin 4.0

# the hold uncertainty that the top's SDC gives all clocks, in ps, which a
# pin's own uncertainty replaces
proc sdc_hold_uncertainty {} {
  set file constraints/$::env(LEVEL)_common.sdc
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$} $text -> value] || ![string is double -strict $value]} {
    error "flat hold: no hold uncertainty for all clocks in $file"
  }
  return $value
}

# "pin slack" lines in ps, INF where no path ends; anything else is an error
proc read_flat_slacks {file} {
  set slacks {}
  set handle [open $file]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    if {[llength $line] != 2 || !([lindex $line 1] eq "INF" || [string is double -strict [lindex $line 1]])} {
      error "flat hold: unparsed line in $file: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  if {![dict size $slacks]} {
    error "flat hold: no slack in $file"
  }
  return $slacks
}

# base: the SDC's hold uncertainty in ps, which a pin's own uncertainty replaces
proc flat_hold_gaps {spef pipe_dir work margin base} {
  set sites {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
  file mkdir $work
  write_verilog $work/flat_top.v
  set slacks_file $work/flat_slacks.txt
  file delete -force $slacks_file
  set command [list env MODE=func CORNER=fast PLATFORM_DIR=$::env(PLATFORM_DIR) FLAT_TOP=$::env(LEVEL) \
    FLAT_MACROS=[list fakeram7_256x256 fakeram7_64x256 fakeram7_256x32 fakeram_256x64] \
    FLAT_SITES=$sites FLAT_SDC=constraints/$::env(LEVEL)_func.sdc \
    FLAT_REPORT=$work/flat.rpt FLAT_SLACKS=$slacks_file TOP_NETLIST=$work/flat_top.v \
    PIPE_NETLIST=$pipe_dir/final.v TOP_SPEF=$spef PIPE_SPEF=$pipe_dir/final.spef \
    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl]
  # flat timing exits 1 on a miss, which is what this repair is for; its
  # report must still be whole
  catch {exec {*}$command > $work/flat.log 2>@1}
  set handle [open $work/flat.rpt]
  set report [read $handle]
  close $handle
  puts $report
  if {![regexp {FLAT TIMING (PASS|FAIL)} $report]} {
    error "flat hold: flat timing did not finish ($work/flat.log)"
  }
  foreach line [split $report "\n"] {
    if {[string match "FAIL *" $line] && ![regexp {hold slack -?[0-9.]+ ps$} $line]} {
      error "flat hold: flat timing failed on something other than hold: $line"
    }
  }
  set flat [read_flat_slacks $slacks_file]

  # the partitions' input pins count as register pins here; flat timing
  # reads the registers behind them
  set pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $sites} continue
    dict set pins $name $pin
  }
  # the largest gap under the margin at each register
  set gaps {}
  set matched 0
  dict for {name slack} $flat {
    if {![dict exists $pins $name]} {
      error "flat hold: flat timing names a register pin that the top does not have: $name"
    }
    incr matched
    if {$slack eq "INF" || $slack >= $margin} continue
    set pin [dict get $pins $name]
    set view [get_property $pin slack_min]
    if {$view eq "INF" || $view - $slack < 0.05} continue
    set register [get_full_name [$pin instance]]
    set gap [expr {$view - $slack}]
    if {![dict exists $gaps $register] || [lindex [dict get $gaps $register] 0] < $gap} {
      dict set gaps $register [list $gap $name $slack]
    }
  }
  if {$matched != [dict size $pins]} {
    error "flat hold: flat timing gave [dict size $flat] register pins, the top has [dict size $pins]"
  }
  set report [open $work/flat_hold_gaps.rpt w]
  puts $report [format "%-44s %8s %8s  %s" register gap_ps flat_ps pin]
  dict for {register entry} $gaps {
    lassign $entry gap name slack
    set clock [sta::find_pin $register/CLK]
    if {$clock eq "NULL" || $clock eq ""} {
      error "flat hold: no clock pin at $register"
    }
    set_clock_uncertainty -hold [expr {$base + $gap}] $clock
    puts $report [format "%-44s %8.1f %8.1f  %s" $register $gap $slack $name]
  }
  close $report
  # the loaded top must now read the flat slack at each such pin
  dict for {register entry} $gaps {
    lassign $entry gap name slack
    set view [get_property [dict get $pins $name] slack_min]
    if {abs($view - $slack) > 0.5} {
      error "flat hold: $name reads $view ps after its uncertainty was set, flat timing $slack ps"
    }
  }
  puts "flat hold: [dict size $gaps] registers under $margin ps in flat timing get their gap as hold uncertainty"
  return [dict size $gaps]
}
