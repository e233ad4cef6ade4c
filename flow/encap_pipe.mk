RTL_FILES ?= rtl/common/record_bank_ram.sv rtl/common/profile_ram.sv rtl/common/clock_gate.sv \
	$(sort $(wildcard rtl/pipe/*.sv))
RTL_PARAMS ?= XBAR_LANES=64

SDC_FUNC ?= constraints/encap_pipe_func.sdc
SDC_SHIFT ?= constraints/encap_pipe_shift.sdc
SDC_SHARED ?= constraints/encap_pipe_common.sdc

MACRO_NAMES := fakeram_256x64 fakeram7_64x256

FLOORPLAN_TCL := flow/encap_pipe/floorplan.tcl
PINS_TCL := flow/encap_pipe/pins.tcl
PDN_TCL := flow/encap_pipe/pdn.tcl

CORE_UTILIZATION ?= 0.46
ASPECT_RATIO ?= 1.6
PLACE_DENSITY ?= 0.62
SCAN_CHAINS ?= 4
SCAN_CHAIN_MAX ?= 1000
MAX_ROUTING_LAYER ?= M6

# pictures of the routed level
PICTURE_WIDTH := 600
