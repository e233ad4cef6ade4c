# The fill-byte ECO changes the partition. The top keeps the baseline's
# routed layout and takes a scripted hold repair on a copy of it (its DEF,
# read with the changed partition's LEF) with the changed partition's views
# (flow/quinag_encap/eco_hold.tcl), which writes the final database; its GDS
# is merged with the changed partition's.
TOP_BASE ?= build/quinag_encap
ECO_OUT ?= build/eco
PIPE_VIEWS := $(ECO_OUT)/encap_pipe

# The final database comes from the ECO stage below, so the flow's own
# final stage rule is left out.
SKIP_STAGES := final

include flow/flow.mk

$(OUT_DIR)/start.def: $(TOP_BASE)/final.def $(TOP_BASE)/final.spef
	@mkdir -p $(OUT_DIR) $(LOGS) $(OUT_DIR)/reports
	cp $(TOP_BASE)/final.def $(OUT_DIR)/start.def
	cp $(TOP_BASE)/final.spef $(OUT_DIR)/start.spef
	cp $(TOP_BASE)/synth.v $(OUT_DIR)/

$(STAMPS)/eco_hold: $(OUT_DIR)/start.def FORCE
	$(call stamp,$< $(OUT_DIR)/start.spef flow/quinag_encap/eco_hold.tcl flow/quinag_encap/flat_hold.tcl scripts/flat_timing.tcl $(PIPE_FLAT) $(FLOW_DIR)/sram_clocks.tcl $(OPENROAD_COMMON) $(SDC_FILES) $(BLOCK_VIEWS))

$(OUT_DIR)/final.odb: $(STAMPS)/eco_hold
	$(call openroad,flow/quinag_encap/eco_hold.tcl,eco_hold)
