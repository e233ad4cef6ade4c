set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip may bring axi_clk to its pin up to 20 ps before or after core_clk,
# so the crossing paths carry that offset on top of the uncertainty.
set pin_offset 20
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {30 + $pin_offset}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $pin_offset}]
}

set_load 4 [all_outputs]
set_load 10 [get_ports hdr*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so their delays take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# core_clk ports
set outside [at_mean_arrival core_clk]
set half_period [expr {0.5 * [get_property [get_clocks core_clk] period]}]

set_input_delay {*}$outside -max 400 [get_ports ptr*]
set_input_delay {*}$outside -min 0 [get_ports ptr*]

set_output_delay {*}$outside -max 450 [get_ports hdr*]
set_output_delay {*}$outside -min 0 [get_ports hdr*]

set_input_delay {*}$outside -max $half_period [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan chains, chain 23 holds the axi_clk flops, the others core_clk flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $half_period $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $half_period $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# axi_clk ports
# The generated axi_clk reads a period of 0 until clocks are propagated, so
# its half period is taken from core_clk and the mode's divider.
set outside [at_mean_arrival axi_clk]
set half_period [expr {0.5 * $axi_divide * [get_property [get_clocks core_clk] period]}]

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
  s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set_input_delay {*}$outside -max 1100 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata*
  s_axi_rresp*}]
set_output_delay {*}$outside -max 1100 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set_input_delay {*}$outside -max $half_period [get_ports axi_rst_n]
set_input_delay {*}$outside -min 0 [get_ports axi_rst_n]

set_input_delay {*}$outside -max $half_period [get_ports {scan_in[23]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[23]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[23]}]
