FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/texel_cache/base
LOGS := $(WORK_HOME)/logs/asap7/texel_cache/base
FLOORPLAN_DIR := $(WORK_HOME)/floorplan
STAMPS := $(WORK_HOME)/stamps

# the platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_VARS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_VARS)
OPENROAD := openroad -no_splash -threads $(NUM_CORES)
MACRO_SHAPES := fakeram_256x128 fakeram_32x46 fakeregfile_128x64
MACRO_VIEWS := $(foreach shape,$(MACRO_SHAPES),build/macros/$(shape).lib)

.PHONY: all synth floorplan global-place place report image cts route final ci-flow test \
	check-floorplan check-floorplan-bad early signoff-front macro-views FORCE

all: place

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so each
# stage reruns on a change of content and never on a change of date. Each
# make writes its hash to a file of its own: three makes started together
# once shared one, and a torn hash sent the flow back to synthesis.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.$$$$; { echo '$(ORFS_VARS)'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl)

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call stamp,$< constraints/func.sdc flow/floorplan.mk flow/floorplan.py flow/scan_replace.tcl flow/nonscan.txt flow/pdn.tcl flow/route.mk)

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,$< flow/place.mk flow/post_global_place.tcl flow/scan_stitch.tcl)

# synthesis
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys

# floorplan, macros, pins, scan flops and power grid
# The netlist is read again with the current constraints, so that a change of
# the SDC alone does not rerun synthesis.
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	mkdir -p $(FLOORPLAN_DIR)
	SCAN_EXCLUDE=flow/nonscan.txt $(OPENROAD) -python -exit flow/floorplan.py \
		$(RESULTS)/1_synth.odb $(FLOORPLAN_DIR)
	$(ORFS) do-floorplan

# global placement, with the scan chains stitched at its end
global-place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# resizing and detailed placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slack, area and threshold voltage mix of the placed design
report: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl REPORT_ODB=3_place.odb \
		REPORT_SDC=3_place.sdc RUN_LOG_NAME_STEM=report_place

# layout picture of the placed design
image: $(RESULTS)/3_place.odb
	IMAGE_ODB=$< IMAGE_PNG=runs/placed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/layout_image.tcl

# clock tree, routing, GDS, ECO, hand-off and sign-off
include mk/backend.mk

# release 1.1, an ECO on the signed-off database
include mk/eco.mk

# release 1.2, leakage recovery on release 1.1's database
include mk/leakage.mk

# release 1.3, three RTL mends on release 1.2's database
include mk/fix.mk

# the project's own checks and the protocol models
include mk/own_checks.mk
include mk/model.mk

# checks
check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
		--floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_3_place_gp.odb \
		--config flow/config.mk

# the bad case must fail on each of its planted faults
BAD_FLOORPLAN_ITEMS := macro_orientation macro_pins_on_tracks pin_sides layers
check-floorplan-bad:
	@mkdir -p $(WORK_HOME)
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --placed tests/cases/floorplan_bad.def \
		--config flow/config.mk > $(WORK_HOME)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan.py passed tests/cases/floorplan_bad.def" >&2; exit 1; fi
	@for item in $(BAD_FLOORPLAN_ITEMS); do \
		grep "FAIL $$item:" $(WORK_HOME)/check_floorplan_bad.log || \
		{ echo "check_floorplan.py missed $$item in tests/cases/floorplan_bad.def" >&2; exit 1; }; done

# macro views for sign-off
# The requirements give each macro shape an estimated power for IR analysis,
# and sign-off adds it to the Liberty's own, so the views carry no power of
# their own. Their timing is the kit's.
macro-views: $(MACRO_VIEWS)

build/macros/%.lib: flow/macro_views.py
	@mkdir -p build/macros
	python3 flow/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

early: $(RESULTS)/3_3_place_gp.odb $(MACRO_VIEWS)
	signoff run signoff/texel_cache.toml --early $(RESULTS)/3_3_place_gp.odb

signoff-front: $(MACRO_VIEWS)
	signoff run signoff/texel_cache.toml --only lock,design,bench,coverage,mutants --out build/signoff/front

model-test:
	python3 -m pytest -q model

# no input reaches an output without a register, on the synthesized netlist
synth-feedthrough: $(RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory own-feedthrough OWN_NETLIST=$(RESULTS)/1_2_yosys.v

ci-flow: global-place

test-function: signoff-front eco-front fix-front fix-entries fix-entries-before fix-xprop model-test own-xprop \
	own-checks-selftest

test-flow: ci-flow early check-floorplan check-floorplan-bad synth-feedthrough

test: test-function test-flow

FORCE:
