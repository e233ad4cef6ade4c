create_clock -name core_clk -period 1000 [get_ports core_clk]
source constraints/small_common.sdc
set_false_path -from [get_ports core_rst_n]
