include = ["signoff/quinag_encap.toml"]

# Run from the patched tree (make eco-top-signoff): -D top_build names the
# ECO's top build, -D pipe_views the changed partition's views and -D base_top
# the baseline top, whose routed database the ECO starts from
# (flow/quinag_encap/eco_hold.tcl adds hold buffers only).
[vars]
base_top = "build/quinag_encap"

[frozen]
start = "$base_top/final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the fill-byte ECO changes the partition; the top keeps the baseline's database, clock tree, pins and outline, and takes hold buffers only"
