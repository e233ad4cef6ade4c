SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PARTITION := encap_pipe
TOP := quinag_encap
LEVELS := $(PARTITION) $(TOP)
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk
SIGNOFF := signoff run
# make signoff applies the release bars, so that one run a level serves both;
# a run that writes the record (--record) must leave them out: SIGNOFF_BARS=
SIGNOFF_BARS ?= --release
# the lock comparison alone, which has no figure to record
SIGNOFF_LOCK := signoff run
OPENROAD_PYTHON := openroad -no_init -no_splash -threads 1 -python -exit
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

.PHONY: all ci function function-partition function-top place-partition synth-top early checks test signoff signoff-partition signoff-top \
	floorplan-checks scan-shift flat-timing flat-timing-eco clock-groups fourstate handoff $(addprefix flow-,$(LEVELS)) clean

all: handoff

# continuous integration
CI_OUT ?= build/ci
CI_THREADS ?= 3
CI_PARTITION := $(CI_OUT)/$(PARTITION)

ci: function place-partition early checks test

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function: function-partition function-top

function-partition:
	$(SIGNOFF) signoff/$(PARTITION).toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/$(PARTITION)-function

function-top:
	$(SIGNOFF) signoff/$(TOP).toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/$(TOP)-function

# the partition through global placement and scan stitching, which stop on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply
place-partition:
	$(FLOW) LEVEL=$(PARTITION) OUT_DIR=$(CI_PARTITION) THREADS=$(CI_THREADS) $(CI_PARTITION)/scan_stitch.odb

synth-top:
	$(FLOW) LEVEL=$(TOP) OUT_DIR=$(CI_OUT)/$(TOP) THREADS=$(CI_THREADS) synth

# The top's early check reads the partition's Liberty from pipe_views and
# judges the paths into the partitions only when it is there. Views of the
# placed partition are written for it here, so that the verdict does not
# depend on what build/encap_pipe holds. The top's floorplan reads them too.
CI_PIPE_VIEWS := $(CI_OUT)/$(PARTITION)-views

.PHONY: pipe-views
pipe-views: place-partition
	for corner in slow fast typical; do \
		CORNERS=$$corner EARLY_SOURCE=$(CI_PARTITION)/scan_stitch.odb EARLY_DIR=$(CI_PIPE_VIEWS) \
		$(FLOW) LEVEL=$(PARTITION) OUT_DIR=$(CI_PARTITION) THREADS=$(CI_THREADS) run SCRIPT=flow/$(TOP)/early_views.tcl || exit 1; \
	done

early: place-partition synth-top pipe-views
	$(SIGNOFF) signoff/$(PARTITION).toml --early $(CI_PARTITION)/scan_stitch.odb -j $(CI_THREADS) --out $(CI_OUT)/$(PARTITION)-early
	$(SIGNOFF) signoff/$(TOP).toml --early $(CI_OUT)/$(TOP)/synth.v -D pipe_views=$(CI_PIPE_VIEWS) -j $(CI_THREADS) \
		--out $(CI_OUT)/$(TOP)-early

# The top's floorplan and pins stages on the placed partition's abstract.
# The early views carry no insertion delays, which only the clock tree stage
# reads, so the stamps leave them out.
CI_TOP := $(CI_OUT)/$(TOP)

checks: place-partition synth-top pipe-views
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PARTITION) $(CI_PARTITION)/scan_stitch.odb \
		--floorplan $(CI_PARTITION)/floorplan.odb --stage global
	$(FLOW) LEVEL=$(TOP) OUT_DIR=$(CI_TOP) THREADS=$(CI_THREADS) PIPE_VIEWS=$(CI_PIPE_VIEWS) \
		BLOCK_VIEWS="$(addprefix $(CI_PIPE_VIEWS)/$(PARTITION),.lef _slow.lib _fast.lib)" $(CI_TOP)/pins.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(TOP) $(CI_TOP)/pins.odb --stage pins

test:
	$(PYTHON) -m pytest -q tests

# the fill byte change stays a patch, so that the frozen RTL still builds the
# baseline; it is applied to a copy of the committed tree and tested there
ECO_OUT ?= build/eco
ECO_TREE = $(abspath $(ECO_OUT))/tree
ECO_PATCH := eco/fill_byte.patch

.PHONY: eco-tree eco-function eco-synth

eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	patch -p1 -d $(ECO_TREE) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	mkdir -p $(ECO_TREE)/build/eco $(ECO_OUT)/$(PARTITION) $(ECO_OUT)/$(TOP) $(ECO_OUT)/signoff
	for folder in $(PARTITION) $(TOP) signoff; do ln -s $(abspath $(ECO_OUT))/$$folder $(ECO_TREE)/build/eco/$$folder; done
	ln -s $(abspath build/$(TOP)) $(ECO_TREE)/build/$(TOP)

eco-function: eco-tree
	cd $(ECO_TREE) && $(PYTHON) -m pytest -q tests/test_model.py
	cd $(ECO_TREE) && $(SIGNOFF) signoff/$(PARTITION).toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) \
		--out $(abspath $(ECO_OUT))/$(PARTITION)-function
	cd $(ECO_TREE) && $(SIGNOFF) signoff/$(TOP).toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) \
		--out $(abspath $(ECO_OUT))/$(TOP)-function

eco-synth: eco-tree
	cd $(ECO_TREE) && $(FLOW) LEVEL=$(PARTITION) OUT_DIR=$(abspath $(ECO_OUT))/$(PARTITION) THREADS=$(CI_THREADS) synth

# The ECO is a stage on a copy of the routed baseline partition (ECO_BASE),
# followed by the flow's eco and final stages. The database, GDS and views go
# to $(ECO_OUT)/encap_pipe beside the patched synthesis, which is the reference
# for equivalence.
ECO_BASE ?= build/$(PARTITION)

.PHONY: eco-partition eco-signoff

eco-partition: eco-synth flow-$(PARTITION)
	$(MAKE) --no-print-directory -f flow/$(PARTITION)_eco.mk LEVEL=$(PARTITION) OUT_DIR=$(ECO_OUT)/$(PARTITION) \
		ECO_BASE=$(ECO_BASE) final views

# The ECO is signed off from the patched tree, so that the design, the bench and
# the RTL are the patched ones. The tree names the ECO's build folders through
# links under its own build/eco, and the baseline top through build/quinag_encap,
# since a sign-off run records the hash of an input only under a path inside
# the project, and the top's levels check needs the partition run's record of
# its GDS. The next target that lays the tree anew drops its files, so the
# tree's runs/signoff.csv, which a run with --record writes, is copied into
# the run's folder. No shared lock lies beside the tree, so the lock is compared from
# the checkout first. By hand, after make eco-partition:
#   signoff run signoff/encap_pipe_eco.toml --only lock --out build/eco/signoff-lock
#   cd build/eco/tree && signoff run signoff/encap_pipe_eco.toml --out $PWD/../signoff
eco-signoff: eco-tree
	$(SIGNOFF_LOCK) signoff/$(PARTITION)_eco.toml --only lock --out $(ECO_OUT)/signoff-lock
	cd $(ECO_TREE) && $(SIGNOFF) $(SIGNOFF_BARS) signoff/$(PARTITION)_eco.toml -D eco=build/eco -j $(SIGNOFF_CORES) \
		--out $(abspath $(ECO_OUT))/signoff
	cp $(ECO_TREE)/runs/signoff.csv $(ECO_OUT)/signoff/signoff.csv

# The top is not changed by the ECO. It is signed off again from the patched
# tree with the changed partition's views and a GDS merged with them.
.PHONY: eco-top eco-top-signoff

eco-top: eco-partition flow-$(TOP)
	$(MAKE) --no-print-directory -f flow/$(TOP)_eco.mk LEVEL=$(TOP) OUT_DIR=$(ECO_OUT)/$(TOP) ECO_OUT=$(ECO_OUT) \
		$(ECO_OUT)/$(TOP)/final.gds views

eco-top-signoff: eco-tree
	$(SIGNOFF_LOCK) signoff/$(TOP)_eco.toml --only lock --out $(ECO_OUT)/$(TOP)-signoff-lock
	cd $(ECO_TREE) && $(SIGNOFF) $(SIGNOFF_BARS) signoff/$(TOP)_eco.toml -D top_build=build/eco/$(TOP) \
		-D pipe_views=build/eco/$(PARTITION) -D pipe_report=build/eco/signoff/report.json \
		-D base_top=build/$(TOP) -j $(SIGNOFF_CORES_LAST) --out $(abspath $(ECO_OUT))/$(TOP)-signoff
	cp $(ECO_TREE)/runs/signoff.csv $(ECO_OUT)/$(TOP)-signoff/signoff.csv

# full build, partition first
flow-$(PARTITION):
	$(FLOW) LEVEL=$(PARTITION) final views

flow-$(TOP): flow-$(PARTITION)
	$(FLOW) LEVEL=$(TOP) final views

# Hand-off: the views of both levels, for the baseline and the fill-byte ECO,
# in one folder (HANDOFF), with the ECO's routed partition database. The
# constraints of each level and the partition's budgets are written out as
# one self-contained SDC a mode: the files that the mode's SDC sources are
# spliced in, and the sign-off tool's at_mean_arrival is replaced by the
# reference register that it chose on the routed level with its parasitics at
# the slow, typical and fast corners (flow/handoff_arrival.tcl,
# scripts/handoff_sdc.py). A second session reads the written SDC without the
# tool's helpers and fails unless its worst setup and hold slacks at the three
# corners equal those of the project's SDC.
HANDOFF ?= build/handoff
HANDOFF_SDC_DIR := build/handoff-sdc
HANDOFF_VIEWS = final.gds $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).v \
	$(1)_slow.spef $(1)_typical.spef $(1)_fast.spef $(1)_slow.insertion $(1)_fast.insertion
HANDOFF_SDCS := $(foreach release,baseline eco,$(foreach level,$(LEVELS),$(foreach mode,func shift,\
	$(HANDOFF_SDC_DIR)/$(release)/$(level)_$(mode).sdc)))
# the build of each release and level, and the flow that loads it
handoff_build = $(if $(filter baseline,$(1)),build/$(2),$(ECO_OUT)/$(2))
handoff_views = $(if $(filter baseline,$(1)),build/$(PARTITION),$(ECO_OUT)/$(PARTITION))
handoff_flow = $(if $(filter eco-$(TOP),$(1)-$(2)),$(MAKE) --no-print-directory -f flow/$(TOP)_eco.mk ECO_OUT=$(ECO_OUT),$(FLOW)) \
	LEVEL=$(2) OUT_DIR=$(call handoff_build,$(1),$(2)) THREADS=2 CORNERS="slow typical fast" \
	$(if $(filter $(TOP),$(2)),MACRO_LIBS_TYPICAL=$(call handoff_views,$(1))/$(PARTITION)_typical.lib)

$(filter $(HANDOFF_SDC_DIR)/baseline/$(PARTITION)_%,$(HANDOFF_SDCS)): flow-$(PARTITION)
$(filter $(HANDOFF_SDC_DIR)/baseline/$(TOP)_%,$(HANDOFF_SDCS)): flow-$(TOP)
$(filter $(HANDOFF_SDC_DIR)/eco/$(PARTITION)_%,$(HANDOFF_SDCS)): eco-partition
$(filter $(HANDOFF_SDC_DIR)/eco/$(TOP)_%,$(HANDOFF_SDCS)): eco-top
$(HANDOFF_SDCS): release = $(word 3,$(subst /, ,$@))
$(HANDOFF_SDCS): name = $(basename $(notdir $@))
$(HANDOFF_SDCS): level = $(if $(filter $(TOP)_%,$(name)),$(TOP),$(PARTITION))
$(HANDOFF_SDCS): mode = $(lastword $(subst _, ,$(name)))
$(HANDOFF_SDCS): scripts/handoff_sdc.py flow/handoff_arrival.tcl
	@mkdir -p $(@D)
	$(call handoff_flow,$(release),$(level)) HANDOFF_SDC=constraints/$(name).sdc HANDOFF_ARRIVALS=$@.arrivals \
		run SCRIPT=flow/handoff_arrival.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	$(PYTHON) scripts/handoff_sdc.py --sdc constraints/$(name).sdc --arrivals $@.arrivals --out $@.new \
		--header "$(level) in $(mode) mode, $(release) release, written by make handoff (scripts/handoff_sdc.py)" \
		--header "from constraints/$(name).sdc, with at_mean_arrival resolved on $(call handoff_build,$(release),$(level))/final.odb"
	$(call handoff_flow,$(release),$(level)) HANDOFF_SDC=constraints/$(name).sdc HANDOFF_ARRIVALS=$@.arrivals \
		HANDOFF_CHECK=$@.new run SCRIPT=flow/handoff_arrival.tcl >> $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.new $@

handoff: flow-$(TOP) eco-top $(HANDOFF_SDCS)
	rm -rf $(HANDOFF)
	for release in baseline eco; do \
		for level in $(PARTITION) $(TOP); do \
			if [ $$release = baseline ]; then source=build/$$level; else source=$(ECO_OUT)/$$level; fi; \
			mkdir -p $(HANDOFF)/$$release/$$level; \
			for view in $(call HANDOFF_VIEWS,$${level}); do \
				cp $$source/$$view $(HANDOFF)/$$release/$$level/ || exit 1; \
			done; \
			for mode in func shift; do \
				cp $(HANDOFF_SDC_DIR)/$$release/$${level}_$$mode.sdc $(HANDOFF)/$$release/$$level/ || exit 1; \
			done; \
		done; \
		for mode in func shift; do \
			{ echo "# Budgets of $(PARTITION) in $$mode mode: its $$mode SDC, copied by make handoff."; \
			  cat $(HANDOFF_SDC_DIR)/$$release/$(PARTITION)_$$mode.sdc; } \
				> $(HANDOFF)/$$release/$(PARTITION)/$(PARTITION)_budgets_$$mode.sdc || exit 1; \
		done; \
	done
	cp $(ECO_OUT)/$(PARTITION)/final.odb $(HANDOFF)/eco/$(PARTITION)/$(PARTITION)_eco.odb
	@echo "hand-off views in $(HANDOFF)"

# Every step runs even after a failure, and the target fails at the end if any
# step did. Each step starts as soon as the build that it reads is there, side by
# side with the rest of the build (make -j), and writes its log to
# build/signoff-steps. The top's run waits for the partition's, whose report it
# reads, and the ECO top's for the ECO partition's, since both lay the patched
# tree anew. SIGNOFF_CORES caps each sign-off run's cores. The ECO top's run
# comes last, with only the short flat-timing and view checks of the ECO build
# beside it, so it takes SIGNOFF_CORES_LAST: its design rule check, most of a
# top's run, is cut into windows that run side by side.
SIGNOFF_STEPS := signoff-partition signoff-top floorplan-checks scan-shift flat-timing clock-groups fourstate \
	eco-signoff eco-top-signoff flat-timing-eco view-hold view-hold-eco subsystem-goals
SIGNOFF_CORES ?= 4
SIGNOFF_CORES_LAST ?= 12
STEP_DIR := build/signoff-steps

signoff: handoff $(addprefix step-,$(SIGNOFF_STEPS))
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		[ -f $(STEP_DIR)/$$step.pass ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS))
step-signoff-partition: flow-$(PARTITION)
step-signoff-top step-floorplan-checks step-scan-shift step-flat-timing step-clock-groups step-view-hold: flow-$(TOP)
step-signoff-top: step-signoff-partition
step-eco-signoff: eco-partition
step-eco-top-signoff step-flat-timing-eco step-view-hold-eco: eco-top
step-subsystem-goals: step-signoff-partition step-signoff-top step-eco-signoff step-eco-top-signoff
step-eco-top-signoff: step-eco-signoff
$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	@mkdir -p $(STEP_DIR); rm -f $(STEP_DIR)/$*.pass
	@echo "$*: started $$(date -u +%H:%M:%S)"
	@if $(MAKE) --no-print-directory $* > $(STEP_DIR)/$*.log 2>&1; then \
		touch $(STEP_DIR)/$*.pass; echo "$*: passed $$(date -u +%H:%M:%S)"; \
	else \
		echo "$*: FAILED $$(date -u +%H:%M:%S), log $(STEP_DIR)/$*.log"; tail -20 $(STEP_DIR)/$*.log; \
	fi

# Release bars (signoff run --release) at both levels, for the baseline and the
# ECO, on what make signoff built and signed off; each run in a folder of its
# own under build/release, with its log beside it. The runs go side by side
# under make -j; RELEASE_RUNS picks some of them. The tops' levels check reads
# the partition runs of make signoff. Every run is made even after a failure,
# and the target fails with the list of failed runs.
RELEASE_OUT := build/release
RELEASE_SIGNOFF := signoff run --release -j $(SIGNOFF_CORES)
RELEASE_RUNS ?= $(PARTITION) $(TOP) $(PARTITION)_eco $(TOP)_eco
RELEASE_CMD_$(PARTITION) = $(RELEASE_SIGNOFF) signoff/$(PARTITION).toml --out $(RELEASE_OUT)/$(PARTITION)
RELEASE_CMD_$(TOP) = $(RELEASE_SIGNOFF) signoff/$(TOP).toml --out $(RELEASE_OUT)/$(TOP)
RELEASE_CMD_$(PARTITION)_eco = cd $(ECO_TREE) && $(RELEASE_SIGNOFF) signoff/$(PARTITION)_eco.toml -D eco=build/eco \
	--out $(abspath $(RELEASE_OUT))/$(PARTITION)_eco
RELEASE_CMD_$(TOP)_eco = cd $(ECO_TREE) && $(RELEASE_SIGNOFF) signoff/$(TOP)_eco.toml -D top_build=build/eco/$(TOP) \
	-D pipe_views=build/eco/$(PARTITION) -D pipe_report=build/eco/signoff/report.json \
	-D base_top=build/$(TOP) --out $(abspath $(RELEASE_OUT))/$(TOP)_eco

.PHONY: release $(addprefix release-,$(RELEASE_RUNS))
release: $(addprefix release-,$(RELEASE_RUNS))
	@failed=""; \
	for run in $(RELEASE_RUNS); do \
		[ -f $(RELEASE_OUT)/$$run.pass ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "release bars failed:$$failed"; exit 1; fi; \
	echo "release bars passed: $(RELEASE_RUNS)"

release-$(PARTITION)_eco release-$(TOP)_eco: eco-tree
$(addprefix release-,$(RELEASE_RUNS)): release-%:
	@mkdir -p $(RELEASE_OUT); rm -f $(RELEASE_OUT)/$*.pass
	@echo "release $*: started $$(date -u +%H:%M:%S)"
	@if ( $(RELEASE_CMD_$*) ) > $(abspath $(RELEASE_OUT))/$*.log 2>&1; then \
		touch $(RELEASE_OUT)/$*.pass; echo "release $*: passed $$(date -u +%H:%M:%S)"; \
	else \
		echo "release $*: FAILED $$(date -u +%H:%M:%S), log $(RELEASE_OUT)/$*.log"; tail -5 $(RELEASE_OUT)/$*.log; \
	fi

signoff-partition:
	$(SIGNOFF) $(SIGNOFF_BARS) signoff/$(PARTITION).toml -j $(SIGNOFF_CORES)

signoff-top:
	$(SIGNOFF) $(SIGNOFF_BARS) signoff/$(TOP).toml -j $(SIGNOFF_CORES)

floorplan-checks:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PARTITION) build/$(PARTITION)/final.odb \
		--floorplan build/$(PARTITION)/floorplan.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(TOP) build/$(TOP)/final.odb

# scan shift through every chain of the routed netlists
PARTITION_MODELS := models/fakeram_256x64.v models/fakeram7_64x256.v
TOP_MODELS := $(PARTITION_MODELS) models/fakeram7_256x256.v models/fakeram7_256x32.v

scan-shift:
	$(PYTHON) scripts/scan_shift.py --top $(PARTITION) --netlist build/$(PARTITION)/final.v --chains 4 \
		--clock core_clk $(addprefix --model ,$(PARTITION_MODELS)) --out build/scan/$(PARTITION)
	$(PYTHON) scripts/scan_shift.py --top $(TOP) --netlist build/$(TOP)/final.v --netlist build/$(PARTITION)/final.v \
		--chains 24 --clock core_clk --clock axi_clk $(addprefix --model ,$(TOP_MODELS)) --out build/scan/$(TOP)

# flat timing, one mode and corner a session; the netlist and parasitics of a
# level ($(1)) at a corner ($(2)) may also be taken from a sign-off run's folder
FLAT_PIPE ?= build/$(PARTITION)
FLAT_TOP ?= build/$(TOP)
FLAT_OUT ?= build/flat
FLAT_NETLIST = $(if $(filter $(PARTITION),$(1)),$(FLAT_PIPE),$(FLAT_TOP))/final.v
FLAT_SPEF = $(if $(filter $(PARTITION),$(1)),$(FLAT_PIPE),$(FLAT_TOP))/final.spef
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
FLAT_MACROS := fakeram7_256x256 fakeram7_64x256 fakeram7_256x32 fakeram_256x64

flat-timing: $(addprefix flat-,$(FLAT_SESSIONS))

flat-%: mode = $(word 1,$(subst -, ,$*))
flat-%: corner = $(word 2,$(subst -, ,$*))
flat-%:
	@mkdir -p $(FLAT_OUT)
	MODE=$(mode) CORNER=$(corner) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=$(TOP) FLAT_MACROS="$(FLAT_MACROS)" \
	FLAT_SITES="u_pipe0 u_pipe1 u_pipe2 u_pipe3" FLAT_SDC=constraints/$(TOP)_$(mode).sdc FLAT_REPORT=$(FLAT_OUT)/$*.rpt \
	TOP_NETLIST=$(call FLAT_NETLIST,$(TOP),$(corner)) PIPE_NETLIST=$(call FLAT_NETLIST,$(PARTITION),$(corner)) \
	TOP_SPEF=$(call FLAT_SPEF,$(TOP),$(corner)) PIPE_SPEF=$(call FLAT_SPEF,$(PARTITION),$(corner)) \
	sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
		|| { cat $(FLAT_OUT)/$*.rpt; exit 1; }
	cat $(FLAT_OUT)/$*.rpt

# flat timing of the ECO build: the changed partition in the top
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_PIPE=$(ECO_OUT)/$(PARTITION) FLAT_TOP=$(ECO_OUT)/$(TOP) \
		FLAT_OUT=$(ECO_OUT)/flat

# Hold through the partition's timing view against flat timing, one mode and
# corner a session pair: the top is timed with the view (VIEW_PIPE) in one
# session, and flat in the next, which compares the two.
VIEW_PIPE ?= $(FLAT_PIPE)
VIEW_OUT ?= build/view-hold
VIEW_SESSIONS := func-slow func-fast
VIEW_HOLD = MODE=$(mode) CORNER=$(corner) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=$(TOP) FLAT_MACROS="$(FLAT_MACROS)" \
	FLAT_SITES="u_pipe0 u_pipe1 u_pipe2 u_pipe3" FLAT_SDC=constraints/$(TOP)_$(mode).sdc \
	TOP_NETLIST=$(call FLAT_NETLIST,$(TOP),$(corner)) TOP_SPEF=$(call FLAT_SPEF,$(TOP),$(corner)) \
	PIPE_NETLIST=$(call FLAT_NETLIST,$(PARTITION),$(corner)) PIPE_SPEF=$(call FLAT_SPEF,$(PARTITION),$(corner)) \
	PIPE_VIEW=$(VIEW_PIPE)/$(PARTITION)_$(corner).lib VIEW_HOLD_SLACKS=$(VIEW_OUT)/$*.view \
	sta -no_init -no_splash -threads 1 -exit scripts/view_hold.tcl

.PHONY: view-hold view-hold-eco
view-hold: $(addprefix view-hold-,$(VIEW_SESSIONS))

view-hold-%: mode = $(word 1,$(subst -, ,$*))
view-hold-%: corner = $(word 2,$(subst -, ,$*))
view-hold-%:
	@mkdir -p $(VIEW_OUT)
	VIEW_HOLD_SIDE=view VIEW_HOLD_REPORT=$(VIEW_OUT)/$*-view.rpt $(VIEW_HOLD) > $(VIEW_OUT)/$*-view.log 2>&1 \
		|| { cat $(VIEW_OUT)/$*-view.rpt; tail -3 $(VIEW_OUT)/$*-view.log; exit 1; }
	VIEW_HOLD_SIDE=flat VIEW_HOLD_REPORT=$(VIEW_OUT)/$*.rpt $(VIEW_HOLD) > $(VIEW_OUT)/$*.log 2>&1 \
		|| { cat $(VIEW_OUT)/$*.rpt; tail -3 $(VIEW_OUT)/$*.log; exit 1; }
	cat $(VIEW_OUT)/$*.rpt

# the same for the ECO build: the changed partition's views and netlist in the ECO top
view-hold-eco:
	$(MAKE) --no-print-directory view-hold FLAT_PIPE=$(ECO_OUT)/$(PARTITION) FLAT_TOP=$(ECO_OUT)/$(TOP) \
		VIEW_OUT=$(ECO_OUT)/view-hold

# the top's register groups against the sites' registers, at SS and FF
clock-groups:
	@mkdir -p build/checks
	DATABASE=build/$(TOP)/final.odb SPEF=build/$(TOP)/final.spef SKEW_LIMIT_PS=20 REPORT=build/checks/clock_groups.rpt \
		$(FLOW) LEVEL=$(TOP) THREADS=4 run SCRIPT=scripts/clock_groups.tcl > build/checks/clock_groups.log 2>&1 \
		|| { cat build/checks/clock_groups.rpt; exit 1; }
	cat build/checks/clock_groups.rpt

fourstate:
	$(PYTHON) scripts/four_state.py

# hold buffers by class in each routed level, baseline and ECO, and the
# subsystem's goals against release 1.0 (signoff/subsystem_goals.toml)
HOLD_DIR := build/checks/hold_buffers
.PHONY: hold-buffers subsystem-goals
hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@failed=""; \
	for release in baseline eco; do \
		for level in $(LEVELS); do \
			if [ $$release = baseline ]; then database=build/$$level/final.odb; else database=$(ECO_OUT)/$$level/final.odb; fi; \
			$(OPENROAD_PYTHON) scripts/hold_buffers.py $$database > $(HOLD_DIR)/$${release}_$$level.rpt 2>&1 \
				|| failed="$$failed $${release}_$$level"; \
			grep "hold buffers$$" $(HOLD_DIR)/$${release}_$$level.rpt; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "hold buffer count failed:$$failed"; exit 1; fi

subsystem-goals: hold-buffers
	$(PYTHON) scripts/subsystem_goals.py --config signoff/subsystem_goals.toml --release baseline \
		--partition-report build/signoff/$(PARTITION)/report.json --top-report build/signoff/$(TOP)/report.json \
		--partition-hold $(HOLD_DIR)/baseline_$(PARTITION).rpt --top-hold $(HOLD_DIR)/baseline_$(TOP).rpt
	$(PYTHON) scripts/subsystem_goals.py --config signoff/subsystem_goals.toml --release eco \
		--partition-report $(ECO_OUT)/signoff/report.json --top-report $(ECO_OUT)/$(TOP)-signoff/report.json \
		--partition-hold $(HOLD_DIR)/eco_$(PARTITION).rpt --top-hold $(HOLD_DIR)/eco_$(TOP).rpt

clean:
	rm -rf $(addprefix build/,$(LEVELS) ci checks scan flat fourstate signoff signoff-steps release handoff-sdc)
