# The fill-byte ECO changes only the partition. The top keeps the baseline's
# routed database, which is copied here, and its GDS is merged again with the
# changed partition's.
TOP_BASE ?= build/quinag_encap
ECO_OUT ?= build/eco
PIPE_VIEWS := $(ECO_OUT)/encap_pipe

# The final database is the baseline's, copied below, so no stage upstream of
# the GDS and views runs here.
SKIP_STAGES := final

include flow/flow.mk

$(OUT_DIR)/final.odb: $(TOP_BASE)/final.odb $(TOP_BASE)/final.def
	@mkdir -p $(OUT_DIR) $(LOGS) $(OUT_DIR)/reports
	cp $(TOP_BASE)/final.odb $(TOP_BASE)/final.def $(TOP_BASE)/final.v $(TOP_BASE)/final.spef $(TOP_BASE)/synth.v $(OUT_DIR)/
