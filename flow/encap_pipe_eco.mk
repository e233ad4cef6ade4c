# The fill-byte ECO takes the place of the route stage. It starts from a copy of
# the baseline's routed database and parasitics, so nothing upstream is rebuilt.
# The flow's own eco and final stages then repair the new nets on their routed
# wires and fill the rows, and the GDS and views follow as for the baseline.
ECO_BASE ?= build/encap_pipe
# the baseline's clock tree is kept, SRAM feeds included
export FROZEN_CLOCK_TREE := 1
override stage_input_route := start
STAGE_TCL_route := flow/encap_pipe/eco_fill.tcl
STAGE_SOURCES_route += $(OUT_DIR)/start.spef
# the flow's eco stage with its design repair aimed inside the slew limit
STAGE_TCL_eco := flow/encap_pipe/eco_stage.tcl

include flow/flow.mk

$(OUT_DIR)/start.odb: $(ECO_BASE)/final.odb
	@mkdir -p $(OUT_DIR)
	cp $< $@

$(OUT_DIR)/start.spef: $(ECO_BASE)/final.spef
	@mkdir -p $(OUT_DIR)
	cp $< $@

$(STAMPS)/route: $(OUT_DIR)/start.spef
