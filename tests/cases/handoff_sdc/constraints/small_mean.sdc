create_clock -name core_clk -period 1000 [get_ports core_clk]
source constraints/small_common.sdc
set late [mean_clock_arrival core_clk]
