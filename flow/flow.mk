LEVEL ?= encap_pipe
FLOW_DIR ?= flow
include $(FLOW_DIR)/$(LEVEL).mk

OUT_DIR ?= build/$(LEVEL)
STAMPS := $(OUT_DIR)/stamps
LOGS := $(OUT_DIR)/logs
THREADS ?= 8

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT ?= LVT RVT
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_TAG := $(call vt_tag,$(firstword $(VT)))
lib_files = $(foreach vt,$(VT),$(foreach group,AO_$(call vt_tag,$(vt))VT_$(1)_nldm_211120.lib.gz \
	INVBUF_$(call vt_tag,$(vt))VT_$(1)_nldm_220122.lib.gz OA_$(call vt_tag,$(vt))VT_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(call vt_tag,$(vt))VT_$(1)_nldm_211120.lib.gz SEQ_$(call vt_tag,$(vt))VT_$(1)_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
LIB_SLOW := $(call lib_files,SS)
LIB_FAST := $(call lib_files,FF)
LIB_TYPICAL := $(call lib_files,TT)
DFF_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(PRIMARY_TAG)VT_SS_nldm_220123.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
MACRO_LEFS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LIBS_SLOW ?=
MACRO_LIBS_FAST ?=
MACRO_LIBS_TYPICAL ?=
MACRO_GDS ?=
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# DFFHQx4 has no scan twin, and the x1p/xp cells crowd the pins
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
TIE_HIGH := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIE_LOW := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
PASS_BUFFER := BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
ABC_DRIVER := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
ABC_LOAD_FF ?= 3.9
TAP_CELL_NAME := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
FILL_CELLS := $(foreach vt,$(VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(call vt_tag,$(vt))))
MACRO_ROWS_HALO_X ?= 2
MACRO_ROWS_HALO_Y ?= 2
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
MIN_CLK_ROUTING_LAYER ?= M4
HOLD_MARGIN ?= 10
SETUP_MARGIN ?= 0

export PRIMARY_TAG LEVEL FLOW_DIR OUT_DIR THREADS PLATFORM_DIR VT LIB_SLOW LIB_FAST LIB_TYPICAL DFF_LIB TECH_LEF CELL_LEFS CELL_GDS
export MACRO_NAMES MACRO_LEFS MACRO_LIBS MACRO_LIBS_SLOW MACRO_LIBS_FAST MACRO_LIBS_TYPICAL MACRO_GDS LAYER_MAP
export RTL_FILES RTL_PARAMS SDC_FUNC SDC_SHIFT DONT_USE TIE_HIGH TIE_LOW PASS_BUFFER ABC_DRIVER ABC_LOAD_FF
export TAP_CELL_NAME FILL_CELLS MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER HOLD_MARGIN SETUP_MARGIN
export CORE_UTILIZATION ASPECT_RATIO PLACE_DENSITY SCAN_CHAINS SCAN_CHAIN_MAX

SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)
OPENROAD_COMMON := $(FLOW_DIR)/load.tcl

# scripts that a stage sources besides its own, hashed into its stamp
STAGE_SOURCES_cts += $(FLOW_DIR)/sram_clocks.tcl $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/hold_repair.tcl
STAGE_SOURCES_eco += $(FLOW_DIR)/sram_clocks.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/hold_repair.tcl
STAGE_SOURCES_final += $(FLOW_DIR)/sram_clocks.tcl
STAGE_SOURCES_global_place += $(FLOW_DIR)/port_sites.tcl

# views of hardened blocks that a level reads, hashed into every stage
BLOCK_VIEWS ?=
SETTINGS = $(VT) | $(DONT_USE) | $(RTL_PARAMS) | $(CORE_UTILIZATION) $(ASPECT_RATIO) $(PLACE_DENSITY) \
	| $(SCAN_CHAINS) $(SCAN_CHAIN_MAX) | $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) | $(HOLD_MARGIN) $(SETUP_MARGIN)

# A stage reruns when the hash of its inputs changes. The stamp is rewritten
# only then, so a new date alone rebuilds nothing. A missing input fails.
define stamp
	@mkdir -p $(STAMPS)
	@set -o pipefail; { sha256sum $(1) && echo '$(SETTINGS)' $(if $(2),&& echo '$(2)') ; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# A session that exits with status 3 asks to be run again: the ECO route
# (flow/eco_route.tcl) does so when the router stops on a pin without access
# point, after it has listed in ROUTE_CLEAR the nets that the next session
# removes ahead of its route. Four sessions at most; the second and later
# logs are named <stage>_try<n>.log.
define openroad
	@mkdir -p $(LOGS) $(OUT_DIR)/reports
	@rm -f $(OUT_DIR)/reports/$(2).route_clear $(LOGS)/$(2)_try*.log
	set -o pipefail; for try in 1 2 3 4; do \
	  log=$(LOGS)/$(2)$$( [ $$try = 1 ] || echo _try$$try ).log; \
	  $(3) ROUTE_CLEAR=$(OUT_DIR)/reports/$(2).route_clear $(OPENROAD) -no_init -no_splash -exit $(1) 2>&1 | tee $$log; \
	  status=$$?; [ $$status = 3 ] || exit $$status; \
	done; echo "$(2): four sessions asked to be run again"; exit 1
endef

SHELL := /bin/bash

.PHONY: synth floorplan place cts route eco final views FORCE
FORCE:

synth: $(OUT_DIR)/synth.v
floorplan: $(OUT_DIR)/scan_swap.odb
place: $(OUT_DIR)/place.png
cts: $(OUT_DIR)/cts.odb
route: $(OUT_DIR)/route.odb
eco: $(OUT_DIR)/eco.odb
final: $(OUT_DIR)/final.gds
views: $(OUT_DIR)/$(LEVEL).lef $(OUT_DIR)/$(LEVEL)_typical.lib

# synthesis
SYNTH_TCL ?= $(FLOW_DIR)/synth.tcl
$(STAMPS)/synth: $(RTL_FILES) FORCE
	$(call stamp,$(RTL_FILES) $(sort $(SYNTH_TCL) $(FLOW_DIR)/synth.tcl) $(FLOW_DIR)/abc.script)

$(OUT_DIR)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	set -o pipefail; $(YOSYS) -c $(SYNTH_TCL) 2>&1 | tee $(LOGS)/synth.log
	@grep -E "Number of cells|Chip area" $(OUT_DIR)/synth_stat.rpt | tail -3

# floorplan: outline and macros, pins, power grid, scan swap
$(STAMPS)/floorplan: $(OUT_DIR)/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_TCL) $(OPENROAD_COMMON) $(SDC_FILES) $(BLOCK_VIEWS))
$(OUT_DIR)/floorplan.odb: $(STAMPS)/floorplan
	$(call openroad,$(FLOORPLAN_TCL),floorplan)

$(STAMPS)/pins: $(OUT_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(PINS_TCL) $(OPENROAD_COMMON) $(SDC_FILES) $(BLOCK_VIEWS))
$(OUT_DIR)/pins.odb: $(STAMPS)/pins
	$(call openroad,$(PINS_TCL),pins)

$(STAMPS)/pdn: $(OUT_DIR)/pins.odb FORCE
	$(call stamp,$< $(PDN_TCL) $(OPENROAD_COMMON) $(SDC_FILES) $(BLOCK_VIEWS))
$(OUT_DIR)/pdn.odb: $(STAMPS)/pdn
	$(call openroad,$(PDN_TCL),pdn)

# placement, clock tree and routing
stage_input_scan_swap := pdn
stage_input_global_place := scan_swap
stage_input_scan_stitch := global_place
stage_input_resize := scan_stitch
stage_input_place := resize
stage_input_cts := place
stage_input_global_route := cts
stage_input_route := global_route
stage_input_eco := route
stage_input_final := eco

# a level may replace a stage script by setting STAGE_TCL_<stage>, and run
# a stage on another thread count than THREADS by setting
# STAGE_THREADS_<stage>. A stage's layout depends on its thread count, so a
# count set so goes into the stage's stamp.
stage_threads = $(if $(STAGE_THREADS_$(1)),threads $(STAGE_THREADS_$(1)))
stage_env = $(if $(STAGE_THREADS_$(1)),THREADS=$(STAGE_THREADS_$(1)))
define stage_rule
STAGE_TCL_$(1) ?= $(FLOW_DIR)/$(1).tcl
$(STAMPS)/$(1): $(OUT_DIR)/$(stage_input_$(1)).odb FORCE
	$$(call stamp,$$< $$(sort $$(STAGE_TCL_$(1)) $(FLOW_DIR)/$(1).tcl) $$(STAGE_SOURCES_$(1)) $(OPENROAD_COMMON) $(SDC_FILES) $(BLOCK_VIEWS),$$(call stage_threads,$(1)))
$(OUT_DIR)/$(1).odb: $(STAMPS)/$(1)
	$$(call openroad,$$(STAGE_TCL_$(1)),$(1),$$(call stage_env,$(1)))
endef
# a build that copies a stage's database instead (the top's ECO) lists it in SKIP_STAGES
SKIP_STAGES ?=
# A level may run its eco stage in rounds (ECO_ROUNDS, a count), each a
# session and a target of its own: round n reads the database and parasitics
# of the round before (the route stage's for the first), is told its number
# in ECO_ROUND, and writes eco<n>.odb and eco<n>.spef; the last writes eco.odb.
# A stopped build then starts again at the round it was in.
ECO_ROUNDS ?=
$(foreach stage,$(filter-out $(SKIP_STAGES) $(if $(ECO_ROUNDS),eco),scan_swap global_place scan_stitch resize place cts global_route route eco final),$(eval $(call stage_rule,$(stage))))

ifneq ($(ECO_ROUNDS),)
STAGE_TCL_eco ?= $(FLOW_DIR)/eco.tcl
eco_round_input = $(if $(filter 1,$(1)),route,eco$(shell expr $(1) - 1))
eco_round_output = $(if $(filter $(ECO_ROUNDS),$(1)),eco,eco$(1))
define eco_round_rule
$(STAMPS)/eco$(1): $(OUT_DIR)/$(call eco_round_input,$(1)).odb FORCE
	$$(call stamp,$$< $(OUT_DIR)/$(call eco_round_input,$(1)).spef $$(sort $$(STAGE_TCL_eco) $(FLOW_DIR)/eco.tcl) $$(STAGE_SOURCES_eco) $(OPENROAD_COMMON) $(SDC_FILES) $(BLOCK_VIEWS),$$(call stage_threads,eco))
$(OUT_DIR)/$(call eco_round_output,$(1)).odb: $(STAMPS)/eco$(1)
	$$(call openroad,$$(STAGE_TCL_eco),eco_round$(1),ECO_ROUND=$(1) $$(call stage_env,eco))
endef
$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_round_rule,$(round))))
endif

# optional checks of a level on its placed database
ifneq ($(PLACE_CHECK_TCL),)
place: $(OUT_DIR)/reports/place_checks.rpt
$(OUT_DIR)/reports/place_checks.rpt: $(OUT_DIR)/place.odb $(PLACE_CHECK_TCL)
	$(call openroad,$(PLACE_CHECK_TCL),place_checks) || { rm -f $@; exit 1; }
endif

LAYOUT_ARGS = -rd tech=$(LAYER_MAP) -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)"

$(OUT_DIR)/place.png: $(OUT_DIR)/place.odb $(FLOW_DIR)/layout.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/layout.py -rd mode=image -rd def_file=$(OUT_DIR)/place.def -rd out=$@ $(LAYOUT_ARGS)

$(STAMPS)/gds: $(OUT_DIR)/final.odb FORCE
	$(call stamp,$(OUT_DIR)/final.def $(FLOW_DIR)/layout.py $(CELL_GDS) $(MACRO_GDS))
$(OUT_DIR)/final.gds: $(STAMPS)/gds
	set -o pipefail; $(KLAYOUT) -zz -r $(FLOW_DIR)/layout.py -rd mode=gds -rd def_file=$(OUT_DIR)/final.def -rd out=$@ \
		$(LAYOUT_ARGS) -rd "gds_files=$(CELL_GDS) $(MACRO_GDS)" 2>&1 | tee $(LOGS)/gds.log

# picture of the routed level, framed to its die
PICTURE_WIDTH ?= 1000
final: $(OUT_DIR)/final.png
$(OUT_DIR)/final.png: $(OUT_DIR)/final.gds $(FLOW_DIR)/picture.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/picture.py -rd def_file=$(OUT_DIR)/final.def -rd out=$@ -rd width=$(PICTURE_WIDTH) $(LAYOUT_ARGS)

# views, one corner per session
$(STAMPS)/views: $(OUT_DIR)/final.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/views.tcl $(OPENROAD_COMMON) $(SDC_FILES) $(BLOCK_VIEWS))
$(OUT_DIR)/$(LEVEL).lef: $(STAMPS)/views
	$(call openroad,$(FLOW_DIR)/views.tcl,views_slow,CORNERS=slow)
	$(call openroad,$(FLOW_DIR)/views.tcl,views_fast,CORNERS=fast)

# the typical view serves the top's power and IR-drop run
$(OUT_DIR)/$(LEVEL)_typical.lib: $(STAMPS)/views
	$(call openroad,$(FLOW_DIR)/views.tcl,views_typical,CORNERS=typical)

# any other OpenROAD script in the flow's environment
.PHONY: run
run:
	$(OPENROAD) -no_init -no_splash -exit $(SCRIPT)
