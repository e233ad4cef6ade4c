# shared part of the small case: two clocks, each with its budgets
set_clock_uncertainty -setup 30 [get_clocks core_clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 [get_ports {ptr_*}]
# a comment that names at_mean_arrival stays as it is
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 400 [get_ports {axi_*}]
