include = "signoff/encap_pipe.limits.toml"
design = "designs/encap_pipe.json"
patience = 4

[files]
synth = "build/encap_pipe/synth.v"
odb = "build/encap_pipe/final.odb"
gds = "build/encap_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/encap_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/encap_pipe_shift.sdc"]

# partition budgets, the same at all four sites; the minimum budgets cover
# the skew that the top allows between levels
[[timing.port]]
name = ["ptr_*", "wr_*"]
modes = ["func", "shift"]
input_ns = [-0.006, 0.30]

[[timing.port]]
name = ["hdr_*"]
modes = ["func", "shift"]
output_ns = [-0.026, 0.30]
load_ff = 10.0

[[timing.port]]
name = ["core_rst_n"]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# macros of the top, which the testbench simulates around the partition
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# The supply enters at the partition's M6 pins, which is the default feed.
# Each SRAM counts 3 mW in total. Its Liberty gives 2.83 to 2.87 mW at the
# workload (encap_pipe-full run), so only the shortfall is added.
[power]
mode = "func"
macro_mw.fakeram_256x64 = 0.17
macro_mw.fakeram7_64x256 = 0.14

# The update-slot flag is part of the pointer interface. Writes arrive on the
# wr_* port already placed in update slots by the top, so the partition has no
# use for the flag beyond its own assertion.
[[allow]]
what = "unread_input"
names = ["ptr_slot"]
reason = "update-slot flag of the pointer interface; slot writes arrive on the write port"
