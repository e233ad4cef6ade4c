# Quinag-ENCAP partition: limits from the statement of work
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 46% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 19500
