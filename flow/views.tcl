source $::env(FLOW_DIR)/load.tcl
set corner $::env(CORNERS)
read_db $::env(OUT_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The timing model must not carry the outside driver, which write_timing_model
# would count into every arc, nor the outside load. set_driving_cell and
# set_load are dropped while the SDC is read: a port load set later is not
# seen once the session has timed the design with parasitics (OpenSTA keeps
# the port's reduced net), so the SDC's 10 fF on the header outputs went into
# every delay of the model and into the arrivals measured here.
foreach command {set_driving_cell set_load} {
  rename $command ${command}_skipped
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints
foreach command {set_driving_cell set_load} {
  rename $command ""
  rename ${command}_skipped $command
}
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$::env(LEVEL)_$corner.spef
read_spef $::env(OUT_DIR)/$::env(LEVEL)_$corner.spef

# The next level balances its register groups against the mean arrival of
# this level's registers. The view's max_clock_tree_path is the latest
# register, 18 ps after the mean at FF and 27 ps at SS in run encap_pipe-r8.
set mean [mean_clock_arrival core_clk]
if {$mean <= 0} {
  error "no propagated core_clk latency at the registers"
}
set handle [open $::env(OUT_DIR)/$::env(LEVEL)_$corner.insertion w]
puts $handle [format "core_clk %.2f" $mean]
close $handle

set library $::env(OUT_DIR)/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $library

# timing groups of the model
set handle [open $library]
set lines [split [read $handle] "\n"]
close $handle
if {[lsearch -exact $lines {  time_unit                      : "1ps";}] < 0} {
  error "$library is not in ps"
}
set groups {}
set pin ""
set direction ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^      direction : (\w+);$} $line -> direction]} {
  } elseif {$line eq "      timing() \{"} {
    set end [lsearch -exact -start $index $lines "      \}"]
    set type ""
    set related ""
    foreach entry [lrange $lines $index $end] {
      regexp {timing_type : (\w+);} $entry -> type
      regexp {related_pin : "(.+)";} $entry -> related
    }
    lappend groups [list $index $end $pin $direction $type $related]
    set index $end
  }
}

# The model holds only the late delay from each clock pin to an output and
# one hold margin for each input, so hold at the next level reads the outputs
# too late and the inputs too early. The early delays and the inputs' derated
# margins are measured below, with no driver on the data ports, as the model
# was.
set clocked {}
set checked {}
foreach group $groups {
  lassign $group first last pin direction type related
  if {$direction eq "output" && $type in {rising_edge falling_edge}} {
    if {[dict exists $clocked $pin]} {
      error "$pin is launched by more than one clock edge"
    }
    dict set clocked $pin $group
  } elseif {$direction eq "input" && $type in {hold_rising hold_falling}} {
    dict lappend checked $pin $group
  } elseif {$type eq "combinational"} {
    error "$pin has a combinational arc, which has no early delay here"
  }
}

# Derated hold margin of each input, the largest over its paths. The SDC's
# input delays stay, since one with a reference pin can't be replaced, and the
# margin counts from the port's own arrival.
set margins {}
foreach pin [dict keys $checked] {
  set port [get_ports $pin]
  foreach edge {rise fall} {
    set margin ""
    foreach path [find_timing_paths -path_delay min -${edge}_from $port -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property [lindex [get_property $path points] 0] arrival]
      set delay [expr {[sta::time_sta_ui [$path data_arrival_time]] - $start}]
      set value [expr {[sta::time_sta_ui [expr {[$path target_clk_delay] + [$path margin]}]] - $delay}]
      if {$margin eq "" || $value > $margin} {
        set margin $value
      }
    }
    dict set margins $pin $edge $margin
  }
}

# late tables of the outputs and the first two loads of each table's index
set tables {}
set indexes {}
set full_indexes {}
foreach pin [dict keys $clocked] {
  lassign [dict get $clocked $pin] first last
  set table ""
  foreach line [lrange $lines $first $last] {
    if {[regexp {^        ((?:cell|rise|fall)_(?:rise|fall|transition))\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^          index_1\("([^"]*)"\);$} $line -> loads]} {
      set loads [lrange [lmap load [split $loads ,] {string trim $load}] 0 1]
      lassign $loads load0 load1
      if {![string is double -strict $load0] || ![string is double -strict $load1] || $load1 <= $load0} {
        error "output $pin has a $table table without two rising loads: $loads"
      }
      dict set indexes $pin $table $loads
      dict set full_indexes $pin $table [lmap load [split [lindex [regexp -inline {"([^"]*)"} $line] 1] ,] {string trim $load}]
    } elseif {$table ne "" && [regexp {^          values\("([^"]*)"\);$} $line -> values]} {
      dict set tables $pin $table [split $values ,]
    }
  }
}

# The model's tables are anchored on arrivals and slews measured here with no
# load, without the derates, which the next level applies to every arc: the
# writer's delays depended on its session (the views of run encap_pipe-r10
# read hold 14 ps better than flat timing at hdr_data[25] at FF). Each delay
# table is scaled by the measured arrival over its value drawn back to no
# load, and each slew table moved by the measured port slew less its own
# (the model leaves out the slew that the net adds to the port).
proc at_no_load {values loads} {
  lassign $loads load0 load1
  lassign $values value0 value1
  return [expr {$value0 - ($value1 - $value0) / ($load1 - $load0) * $load0}]
}
unset_timing_derate
set pins [dict keys $clocked]
set late_arrivals {}
set anchors {}
foreach pin $pins {
  set port_pin [sta::get_port_pin [get_ports $pin]]
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet $pin] -filter "direction == output"]] != 1} {
    error "output $pin has no single driver"
  }
  foreach edge {rise fall} {
    set values [list [get_property $port_pin arrival_max_$edge] [get_property $port_pin slew_max_$edge] \
      [get_property $port_pin slew_min_$edge]]
    foreach value $values {
      if {![string is double -strict $value] || $value <= 0} {
        error "output $pin has no $edge arrival or slew"
      }
    }
    dict set late_arrivals $pin $edge [lindex $values 0]
    dict set anchors $pin $edge $values
  }
}

# The early arrivals are measured with each clock pin driven as the top drives
# the partition's, by a BUFx8 of its own (specification, section Clock trees),
# so that its slew and the wire inside the pin count. That buffer's delay into
# the pin's lumped capacitance is taken off, since the next level times the
# buffer itself.
set clock_pins [lsort -unique [lmap group [dict values $clocked] {lindex $group 5}]]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_$::env(PRIMARY_TAG) -pin Y [get_ports $clock_pins]
set early_arrivals {}
foreach pin $pins {
  set port_pin [sta::get_port_pin [get_ports $pin]]
  foreach edge {rise fall} {
    dict set early_arrivals $pin $edge [get_property $port_pin arrival_min_$edge]
  }
}

# An output launched by more than one register, such as the fill-byte ECO's
# header outputs (data, fill and mask registers into one OAI21), may leave by
# other gates on its early path than on its late one, and its early delay then
# grows with the load at a rate of its own. Moved by the early path's gain at
# no load alone, the late table read hold through the views of run
# encap_pipe_eco-r5 up to 0.43 ps better than flat timing at SS, at 6.4 fF of
# top load. For those outputs the early less the late path's growth with the
# load is measured at each point of the table's index and added to the early
# delays and slews below. OpenSTA drops a port net's wire capacitance once a
# load is set on the port, so each load is set on top of the wire's own
# capacitance, read from the extracted parasitics, and the growth counts from
# the wire alone.
set multi_launch {}
foreach pin $pins {
  set starts [get_fanin -to [get_ports $pin] -startpoints_only -flat]
  if {![llength $starts]} {
    error "output $pin has no startpoint"
  }
  if {[llength [lsort -unique [lmap start $starts {get_full_name [get_cells -of_objects $start]}]]] > 1} {
    dict set multi_launch $pin 1
  }
}
set load_gains {}
if {[dict size $multi_launch]} {
  # wire capacitance of each output's net, in fF, from the parasitics
  set handle [open $::env(OUT_DIR)/$::env(LEVEL)_$corner.spef]
  set names {}
  set wire_caps {}
  set unit ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
      set unit 1000.0
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> id name]} {
      dict set names $id [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET\s+\*(\d+)\s+(\S+)$} $line -> id cap] && [dict exists $names $id]} {
      set name [dict get $names $id]
      if {[dict exists $multi_launch $name]} {
        if {$unit eq ""} {
          error "the parasitics give no *C_UNIT of 1 PF before the nets"
        }
        dict set wire_caps $name [expr {$cap * $unit}]
      }
    }
  }
  close $handle
  foreach pin [dict keys $multi_launch] {
    if {![dict exists $wire_caps $pin]} {
      error "output $pin has no net in the extracted parasitics"
    }
  }
  set index_loads {0}
  dict for {pin table_indexes} $full_indexes {
    if {![dict exists $multi_launch $pin]} continue
    dict for {table loads} $table_indexes {
      lappend index_loads {*}$loads
    }
  }
  set measured {}
  foreach load [lsort -real -unique $index_loads] {
    foreach pin [dict keys $multi_launch] {
      set_load [expr {$load + [dict get $wire_caps $pin]}] [get_ports $pin]
    }
    foreach pin [dict keys $multi_launch] {
      set port_pin [sta::get_port_pin [get_ports $pin]]
      foreach edge {rise fall} {
        set values {}
        foreach property [list arrival_min_$edge arrival_max_$edge slew_min_$edge slew_max_$edge] {
          set value [get_property $port_pin $property]
          if {![string is double -strict $value]} {
            error "output $pin has no $property at a load of $load fF"
          }
          lappend values $value
        }
        dict set measured $pin $edge $load $values
      }
    }
  }
  # early less late growth from the wire alone to each index point
  foreach pin [dict keys $multi_launch] {
    foreach edge {rise fall} {
      lassign [dict get $measured $pin $edge 0] early0 late0 early_slew0 late_slew0
      foreach table [list cell_$edge ${edge}_transition] {
        set gains {}
        foreach load [dict get $full_indexes $pin $table] {
          lassign [dict get $measured $pin $edge [lsearch -exact -real -inline [dict keys [dict get $measured $pin $edge]] $load]] \
            early late early_slew late_slew
          if {$table eq "cell_$edge"} {
            lappend gains [expr {($early - $early0) - ($late - $late0)}]
          } else {
            lappend gains [expr {($early_slew - $early_slew0) - ($late_slew - $late_slew0)}]
          }
        }
        dict set load_gains $pin $table $gains
      }
    }
  }
}
puts "views: [dict size $multi_launch] outputs launched by more than one register"

set buffer_delays {}
set_delay_calculator lumped_cap
foreach clock_pin $clock_pins {
  set load [lindex [get_pins -quiet -of_objects [get_nets -quiet $clock_pin] -filter "direction == input"] 0]
  if {$load eq ""} {
    error "clock pin $clock_pin drives no cell"
  }
  foreach edge {rise fall} {
    dict set buffer_delays $clock_pin $edge [get_property $load arrival_min_$edge]
  }
}

# The early delays are set 0.7 ps short. With every output's buffer at its
# pin, the views of run encap_pipe-r14 written 0.5 ps short read hold on the
# partition outputs in run quinag_encap-r15's top from 1.67 ps worse
# (scan_out) to 0.49 ps worse than flat timing at FF, and from 1.08 ps worse
# to 0.11 ps better at SS (make view-hold): a spread of the one-load table
# against the wires around each port, which one shift can't take up. 0.7 ps
# sets it midway in the bounds of make view-hold, 2 ps worse and 0.05 ps
# better.
set early_guard 0.7

# The late tables are anchored, and the early table is the late one moved by
# the early path's gain with no load, and never above it. The early slews are
# the late ones moved by the early slew's gain.
set early_tables {}
foreach pin $pins {
  set related [lindex [dict get $clocked $pin] 5]
  set clock_edge [dict get {rising_edge rise falling_edge fall} [lindex [dict get $clocked $pin] 4]]
  foreach edge {rise fall} {
    set late [dict get $late_arrivals $pin $edge]
    set early [dict get $early_arrivals $pin $edge]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "output $pin has no $edge arrival"
    }
    lassign [dict get $anchors $pin $edge] anchor_arrival late_slew early_slew
    set delays [dict get $tables $pin cell_$edge]
    set slews [dict get $tables $pin ${edge}_transition]
    if {[at_no_load $delays [dict get $indexes $pin cell_$edge]] <= 0} {
      error "output $pin has a $edge delay table that does not stay above zero at no load"
    }
    set ratio [expr {$anchor_arrival / [at_no_load $delays [dict get $indexes $pin cell_$edge]]}]
    set delays [lmap delay $delays {expr {$delay * $ratio}}]
    set slew_shift [expr {$late_slew - [at_no_load $slews [dict get $indexes $pin ${edge}_transition]]}]
    set slews [lmap slew $slews {expr {$slew + $slew_shift}}]
    dict set tables $pin cell_$edge $delays
    dict set tables $pin ${edge}_transition $slews
    set shift [expr {$early - [dict get $buffer_delays $related $clock_edge] - $late - $early_guard}]
    set early_slews [lmap slew $slews {expr {$slew + $early_slew - $late_slew}}]
    set early_delays [lmap delay $delays {expr {$delay + min($shift, 0.0)}}]
    if {[dict exists $load_gains $pin]} {
      set early_slews [lmap slew $early_slews gain [dict get $load_gains $pin ${edge}_transition] {expr {$slew + $gain}}]
      set early_delays [lmap early $early_delays gain [dict get $load_gains $pin cell_$edge] delay $delays {
        expr {min($early + $gain, $delay)}
      }]
    }
    dict set early_tables $pin ${edge}_transition $early_slews
    dict set early_tables $pin cell_$edge $early_delays
  }
}

# Each output gets a second clocked group with the early delays, and both
# groups take the slews at the port. OpenSTA keeps only one of two groups that
# match in pins, type and conditions, so the early group carries an sdf_cond of
# its own. The late analysis then takes the larger delay and slew of the two,
# and the early analysis the smaller.
proc table_lines {body values} {
  set table ""
  set result {}
  foreach line $body {
    regexp {^        ((?:cell|rise|fall)_(?:rise|fall|transition))\(} $line -> table
    if {[regexp {^          values\("[^"]*"\);$} $line] && [dict exists $values $table]} {
      set line "          values(\"[join [lmap value [dict get $values $table] {format %.5f $value}] ,]\");"
    }
    lappend result $line
  }
  return $result
}
set written {}
set next 0
foreach group $groups {
  lassign $group first last pin direction type related
  lappend written {*}[lrange $lines $next [expr {$first - 1}]]
  set body [lrange $lines $first $last]
  set next [expr {$last + 1}]
  if {[dict exists $margins $pin] && $type in {hold_rising hold_falling}} {
    set edge ""
    set changed {}
    foreach line $body {
      regexp {^        (rise|fall)_constraint\(scalar\) \{$} $line -> edge
      if {[regexp {^          values\("[^"]*"\);$} $line]} {
        set margin [dict get $margins $pin $edge]
        if {$margin eq ""} {
          error "no hold path from $pin ($edge) for its margin"
        }
        set line [format {          values("%.5f");} $margin]
      }
      lappend changed $line
    }
    lappend written {*}$changed
  } elseif {[dict exists $early_tables $pin] && $type in {rising_edge falling_edge}} {
    lappend written {*}[table_lines $body [dict get $tables $pin]]
    foreach line [table_lines $body [dict merge [dict get $tables $pin] [dict get $early_tables $pin]]] {
      lappend written $line
      if {[string match {*timing_type :*} $line]} {
        lappend written {        sdf_cond : "early";}
      }
    }
  } else {
    lappend written {*}$body
  }
}
lappend written {*}[lrange $lines $next end]

# An output's capacitance in the model is its inner net, which the arcs
# already hold, since they are measured with the load outside the port. The
# next level adds a pin's capacitance to its net, so it read each output's
# load twice: hdr_data[25] of run encap_pipe-r10 at 4.47 fF where the flat
# net holds 4.47 fF in all, and read hold 4 ps better than flat timing at FF.
# Outputs therefore carry no capacitance of their own.
set pin ""
set direction ""
set zeroed 0
for {set index 0} {$index < [llength $written]} {incr index} {
  set line [lindex $written $index]
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^      direction : (\w+);$} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {^      capacitance : ([-+.0-9eE]+);$} $line]} {
    lset written $index {      capacitance : 0;}
    incr zeroed
  }
}
if {$zeroed < [llength $pins]} {
  error "$zeroed output capacitances set to zero for [llength $pins] clocked outputs"
}

set handle [open $library w]
puts -nonewline $handle [join $written "\n"]
close $handle
puts "views: [dict size $early_tables] outputs with early delays, [dict size $margins] inputs with derated hold margins"

if {$corner eq "slow"} {
  write_abstract_lef $::env(OUT_DIR)/$::env(LEVEL).lef
  write_verilog $::env(OUT_DIR)/$::env(LEVEL).v
}
