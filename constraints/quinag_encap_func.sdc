create_clock -name core_clk -period 1000 [get_ports core_clk]

# axi_clk is core_clk divided by two outside the block, rising edges aligned, so every crossing is an ordinary timed path
set axi_divide 2
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by $axi_divide [get_ports axi_clk]

# scan_en stays low in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/quinag_encap_common.sdc

# scan_in reaches only SI pins, in the partitions too, which scan_en low leaves
# unselected, so only its hold check stays
set_false_path -setup -from [get_ports scan_in*]

# scan_out is only sampled by the tester while shifting, so only its hold check stays
set_false_path -setup -to [get_ports scan_out*]
