include = ["signoff/quinag_encap.limits.toml", "signoff/quinag_encap_bumps.toml"]
design = "designs/quinag_encap.json"
patience = 6

# the top's build and the partition's views; -D NAME=FOLDER points a run elsewhere
[vars]
top_build = "build/quinag_encap"
pipe_views = "build/encap_pipe"
# the partition's own sign-off run on the same GDS (make signoff-partition)
pipe_report = "build/signoff/encap_pipe/report.json"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quinag_encap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quinag_encap_shift.sdc"]

# In func the scan ports keep half the period of their clock, and only their
# hold is checked (specification, section Budgets).
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[macro]]
name = "encap_pipe"
lef = "$pipe_views/encap_pipe.lef"
gds = "$pipe_views/final.gds"
report = "$pipe_report"
lib = { slow = "$pipe_views/encap_pipe_slow.lib", fast = "$pipe_views/encap_pipe_fast.lib", typical = "$pipe_views/encap_pipe_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# The supply enters at the bump sites of the integration notes, which
# flow/quinag_encap/bumps.py writes from the built grid. Each partition copy
# counts with the power of the partition's own sign-off run on the same GDS.
[power]
mode = "func"
macro_mw.fakeram7_64x256 = 0.18
macro_mw.fakeram7_256x256 = 0.13
macro_mw.fakeram7_256x32 = 0.19

# The register port answers OKAY or SLVERR only, so bit 0 of each response is
# always 0. Addresses are of 32-bit words, so their two low bits are not
# decoded, and the protection type is ignored.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]",
         "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "word addresses ignore bits 1:0, and the protection type is not used"

# The partitions' scan inputs carry data only in shift mode, while scan_en
# holds every scan flop on its functional input in func.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_pipe*.scan_in"]
reason = "scan data, read only while scan_en is high in shift mode"
