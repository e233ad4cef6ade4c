create_clock -name core_clk -period 10000 [get_ports core_clk]

# both clocks shift at 100 MHz from the same source, so every crossing is an ordinary timed path
set axi_divide 1
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by $axi_divide [get_ports axi_clk]

# scan_en is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

source constraints/quinag_encap_common.sdc
