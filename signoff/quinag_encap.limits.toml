# Quinag-ENCAP top level: limits from the statement of work
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0

[[timing.clock]]
name = ["core_clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ptr*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["hdr*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.45]
load_ff = 10.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["core_rst_n", "axi_rst_n"]
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 10

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

# outline at RTL freeze: four sites, 12 um channels, the west region, 2.2 to 1
[[goal]]
figure = "die_area_um2"
max = 155600
