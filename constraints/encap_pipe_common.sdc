set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram macros have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports hdr_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set half_period [expr {0.5 * [get_property [get_clocks core_clk] period]}]

# Minimum budgets cover the skew that the top allows between its boundary
# registers and a site's registers (20 ps at SS and FF), plus 6 ps that flat
# timing reads worse than the block alone. An input also counts the least
# clock-to-output of the top's launching flop (20 ps at FF).
set inter_level_skew 20
set flat_margin 6
set top_clock_to_output 20
set input_min [expr {$top_clock_to_output - $inter_level_skew - $flat_margin}]
set output_min [expr {-($inter_level_skew + $flat_margin)}]

# pointer and write port
set_input_delay {*}$outside -max 300 [get_ports {ptr_* wr_*}]
set_input_delay {*}$outside -min $input_min [get_ports {ptr_* wr_*}]

# reset
set_input_delay {*}$outside -max $half_period [get_ports core_rst_n]
set_input_delay {*}$outside -min $input_min [get_ports core_rst_n]

# header
set_output_delay {*}$outside -max 300 [get_ports hdr_*]
set_output_delay {*}$outside -min $output_min [get_ports hdr_*]

# scan
set_input_delay {*}$outside -max $half_period [get_ports scan_in*]
set_input_delay {*}$outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]
