source $::env(FLOW_DIR)/load.tcl
load_stage $::env(OUT_DIR)/scan_swap.odb
set_dont_use $::env(DONT_USE)

# port buffers as at the partition
set buffer BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)
buffer_ports -buffer_cell $buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk axi_clk}} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name [$bterm getName]_buffer
}

# Port buffers and port registers are placed at their pins and held FIRM
# through global placement, so that every port path is the same short wire at
# all four sites.
source $::env(FLOW_DIR)/port_sites.tcl

# true if the net reaches a partition pin of the given kind, directly or
# through one cell (an inverter, or the reset gate of a valid bit)
proc near_partition {net partition kind} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $partition} {
      if {[string match ${kind}_* [[$iterm getMTerm] getName]]} { return 1 }
      continue
    }
    if {[[$inst getMaster] isSequential]} continue
    foreach other [$inst getITerms] {
      if {$other eq $iterm || !([$other isInputSignal] || [$other isOutputSignal]) || [$other getNet] eq "NULL"} continue
      foreach far [[$other getNet] getITerms] {
        if {[$far getInst] eq $partition && [string match ${kind}_* [[$far getMTerm] getName]]} { return 1 }
      }
    }
  }
  return 0
}

# Pointer ports reach their register through the port buffer and, for valid
# and slot, the reset gate. The register is the flop that drives a ptr_* pin
# of the partition, since valid and slot also feed the site's own flops.
proc pointer_path {buffer partition} {
  set paths [list [list $buffer]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set longer {}
    foreach path $paths {
      foreach output [[lindex $path end] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {![$master isSequential]} {
            lappend longer [concat $path [list $inst]]
          } elseif {[[$load getMTerm] getName] eq "D" && [near_partition [[$inst findITerm QN] getNet] $partition ptr]} {
            return [lrange [concat $path [list $inst]] 1 end]
          }
        }
      }
    }
    set paths $longer
  }
  error "no pointer register found behind [$buffer getName]"
}

# header register behind the port buffer and the inverter of its QN
proc header_path {buffer partition} {
  set path {}
  set inst $buffer
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend path $inst
    if {[[$inst getMaster] isSequential]} {
      if {![near_partition [[$inst findITerm D] getNet] $partition hdr]} break
      return $path
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
  }
  error "no header register found behind [$buffer getName]"
}

# Each pipe's port buffers take the rows next to the edge and its registers
# the rows behind them. Bit i goes to row i modulo the row count, centered on
# its pin, and the row counts keep both bands at the placement density.
proc place_band {ports edge} {
  global core row_height
  set bits [lsort -integer -index 0 $ports]
  set span [expr {double([lindex $bits end 0] - [lindex $bits 0 0])}]
  set buffer_width 0
  set register_width 0
  foreach bit $bits {
    lassign $bit x buffer path
    incr buffer_width [[$buffer getMaster] getWidth]
    foreach inst $path { incr register_width [[$inst getMaster] getWidth] }
  }
  set buffer_rows [expr {int(ceil($buffer_width / ($span * $::env(PLACE_DENSITY))))}]
  set register_rows [expr {int(ceil($register_width / ($span * $::env(PLACE_DENSITY))))}]

  set index 0
  foreach bit $bits {
    lassign $bit x buffer path
    set rows [list [expr {$index % $buffer_rows}] [expr {$buffer_rows + $index % $register_rows}]]
    set groups [list [list $buffer] $path]
    foreach row $rows group $groups {
      set y [expr {$edge eq "south" ? [$core yMin] + $row * $row_height : [$core yMax] - ($row + 1) * $row_height}]
      set width 0
      foreach inst $group { incr width [[$inst getMaster] getWidth] }
      set left [expr {$x - $width / 2}]
      foreach inst $group {
        place_fixed $inst $left $y
        set left [[$inst getBBox] xMax]
      }
    }
    incr index
  }
  return [list $buffer_rows $register_rows]
}

set pinned {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set partition [$block findInst u_pipe$pipe]
  foreach kind {ptr hdr} edge {north south} {
    set ports {}
    foreach bterm [$block getBTerms] {
      if {![string match ${kind}${pipe}_* [$bterm getName]]} continue
      set buffer [port_buffer $bterm]
      if {$buffer eq ""} {
        error "port [$bterm getName] has no port buffer"
      }
      if {$kind eq "ptr"} {
        set path [pointer_path $buffer $partition]
      } else {
        set path [header_path $buffer $partition]
      }
      lappend ports [list [lindex [$bterm getFirstPinLocation] 1] $buffer $path]
      lappend pinned $buffer {*}$path
    }
    lassign [place_band $ports $edge] buffer_rows register_rows
    puts "pipe $pipe $edge edge: [llength $ports] ports, $buffer_rows buffer rows, $register_rows register rows"
  }
}

# the other port buffers go on the row nearest their pin, on the west edge
foreach bterm [$block getBTerms] {
  if {[regexp {^(ptr|hdr)\d_} [$bterm getName]]} continue
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} continue
  lassign [$bterm getFirstPinLocation] found x y
  set row [expr {round(double($y - [$core yMin] - $row_height / 2) / $row_height)}]
  set row [expr {min(max($row, 0), ([$core dy] / $row_height) - 1)}]
  place_fixed $buffer [$core xMin] [expr {[$core yMin] + $row * $row_height}]
  lappend pinned $buffer
}
# The retimed core reset reaches every site and the west region. Placed near
# the west region, its path to the far site took 1,030 ps at global routing
# (run quinag_encap-r7), so the register stands in the middle of the north
# strip, just above the sites.
set reset [$block findInst {core_rst_retimed_n$_DFF_P_}]
if {$reset eq "NULL"} {
  error "no retimed core reset register"
}
set left 1e30
set right 0
set site_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "encap_pipe"} continue
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set right [expr {max($right, [$box xMax])}]
  set site_top [expr {max($site_top, [$box yMax])}]
}
set reset_row [expr {[$core yMin] + $row_height * (int(ceil(double($site_top - [$core yMin]) / $row_height)) + 4)}]
place_fixed $reset [expr {($left + $right) / 2}] $reset_row
lappend pinned $reset

puts "[llength $pinned] port buffers and port register cells fixed at their pins"

# Routability mode is left off. The header and broadcast buses are bound to
# the strips and channels, so cell inflation never brings the congestion
# estimate to its target, and the placer loops for thousands of iterations
# without spreading the cells.
global_placement -density $::env(PLACE_DENSITY) -timing_driven
estimate_parasitics -placement

# They go back to PLACED, still on legal sites, so that resizing may swap
# them and detailed placement moves them only as far as that needs.
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

check_macros
check_supplies -floorplanning
check_constraints
report_stage global_place
write_db $::env(OUT_DIR)/global_place.odb
