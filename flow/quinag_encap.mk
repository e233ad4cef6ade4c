RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/pipe/*.sv)) $(sort $(wildcard rtl/top/*.sv))
RTL_PARAMS ?=

SDC_FUNC ?= constraints/quinag_encap_func.sdc
SDC_SHIFT ?= constraints/quinag_encap_shift.sdc
SDC_SHARED ?= constraints/quinag_encap_common.sdc

MACRO_NAMES := fakeram7_256x256 fakeram7_64x256 fakeram7_256x32

# partition views from its own flow
PIPE_VIEWS ?= build/encap_pipe
MACRO_LEFS += $(PIPE_VIEWS)/encap_pipe.lef
MACRO_LIBS_SLOW += $(PIPE_VIEWS)/encap_pipe_slow.lib
MACRO_LIBS_FAST += $(PIPE_VIEWS)/encap_pipe_fast.lib
MACRO_GDS += $(PIPE_VIEWS)/final.gds
BLOCK_VIEWS := $(PIPE_VIEWS)/encap_pipe.lef $(PIPE_VIEWS)/encap_pipe_slow.lib $(PIPE_VIEWS)/encap_pipe_fast.lib \
	$(PIPE_VIEWS)/encap_pipe_slow.insertion $(PIPE_VIEWS)/encap_pipe_fast.insertion
BLACKBOX_MODULES := encap_pipe
export BLACKBOX_MODULES

SYNTH_TCL := flow/quinag_encap/synth.tcl

FLOORPLAN_TCL := flow/quinag_encap/floorplan.tcl
PINS_TCL := flow/quinag_encap/pins.tcl
PDN_TCL := flow/quinag_encap/pdn.tcl
STAGE_TCL_global_place := flow/quinag_encap/global_place.tcl
STAGE_TCL_scan_stitch := flow/quinag_encap/scan_stitch.tcl
STAGE_TCL_cts := flow/quinag_encap/cts.tcl
STAGE_SOURCES_cts += flow/quinag_encap/clock_structure.tcl flow/quinag_encap/clock_balance.tcl flow/quinag_encap/partition_insertion.tcl
STAGE_SOURCES_global_route += flow/quinag_encap/clock_balance.tcl flow/quinag_encap/partition_insertion.tcl
STAGE_SOURCES_eco += flow/quinag_encap/clock_balance.tcl flow/quinag_encap/partition_insertion.tcl
# The ECO stage's last round (and the ECO top's hold repair) runs flat timing
# with the partition's routed netlist and parasitics.
PIPE_FLAT := $(PIPE_VIEWS)/final.v $(PIPE_VIEWS)/final.spef
export PIPE_VIEWS
STAGE_SOURCES_eco += flow/quinag_encap/flat_hold.tcl scripts/flat_timing.tcl $(PIPE_FLAT)
STAGE_TCL_global_route := flow/quinag_encap/global_route.tcl
STAGE_TCL_route := flow/quinag_encap/route.tcl
STAGE_TCL_eco := flow/quinag_encap/eco.tcl
# two rounds of a session each (flow/quinag_encap/eco.tcl)
ECO_ROUNDS := 2
# The route stage and the ECO rounds run while nothing else of the build
# does, on 12 threads (run quinag_encap-r14); the rest on THREADS.
STAGE_THREADS_route := 12
STAGE_THREADS_eco := 12
PLACE_CHECK_TCL := flow/quinag_encap/checks.tcl

# top signals on M1 to M7, only M7 over the partitions
MAX_ROUTING_LAYER := M7

# The outline is derived in the floorplan script from the partition size.
# The top's own cells cover about 3% of the die, so placement density is
# the only sizing knob here.
PLACE_DENSITY ?= 0.5
SCAN_CHAINS ?= 24
SCAN_CHAIN_MAX ?= 1000

# bump sites of the integration notes, the IR-drop run's power sources
OUT_DIR ?= build/$(LEVEL)
BUMPS_TOML := signoff/quinag_encap_bumps.toml
final: $(BUMPS_TOML)
$(BUMPS_TOML): $(OUT_DIR)/pdn.odb flow/quinag_encap/bumps.py
	$(OPENROAD) -python -exit flow/quinag_encap/bumps.py $< $@

# pictures of the routed level
PICTURE_WIDTH := 2000
