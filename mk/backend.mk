# clock tree
# Every cell of the tree is SLVT. With LVT, the extracted layout of run 12
# had 381 ps of insertion delay, and SLVT took 54 ps off the estimate after
# the tree for 3% more SLVT cells (run 13).
# The hold margin is small, since at 15 ps nearly every scan hop needed
# buffers and repair stopped short (runs 8 and 9). The ECO stage repairs hold
# again on the extracted layout.
CTS_VARS := \
	TIMING_SDC=$(CURDIR)/constraints/func.sdc \
	PRE_CTS_TCL=$(CURDIR)/flow/cts.tcl \
	POST_CTS_TCL=$(CURDIR)/flow/post_cts.tcl \
	SKIP_CTS_REPAIR_TIMING=1 \
	CTS_BUF_LIST="BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL" \
	CTS_CLUSTER_SIZE=30 \
	CTS_CLUSTER_DIAMETER=60 \
	CLOCK_GATE_FANOUT=30 \
	QUADRANT_FANOUT=16 \
	CLOCK_VT=SL \
	CLOCK_DELAY_CELL=BUFx2_ASAP7_75t_SL \
	CLOCK_DELAY_STEP=25 \
	HOLD_SLACK_MARGIN=5 \
	CTS_SETUP_REPAIR=1

# global and detailed route
# Detailed routing runs alone on the machine and takes most of the flow's time,
# so it gets 14 threads, pinned like the 8 of the other stages.
ROUTE_CORES := 14
# The trunk and H-tree nets ran mostly on M4 and M5 in run 12, at a single
# width and half again the resistance of M6 and M7. Resistance-aware layer
# assignment puts them on M6 and M7, where their rule widens them.
# The stock repair after global routing sees the scan paths into the register
# clock, so flow/post_route.tcl repairs in its place.
ROUTE_VARS := \
	ENABLE_RESISTANCE_AWARE=1 \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/global_route.tcl \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/post_route.tcl \
	SKIP_ANTENNA_REPAIR=1 \
	SKIP_INCREMENTAL_REPAIR=1

# fill, final report and GDS
# The fakeram and fakeregfile macros have no layout in the kit.
FINAL_VARS := \
	POST_FINAL_REPORT_TCL=$(CURDIR)/flow/final.tcl \
	GDS_ALLOW_EMPTY="fake.*"

BACKEND_VARS := $(CTS_VARS) $(ROUTE_VARS) $(FINAL_VARS)
BACKEND := $(ORFS) $(BACKEND_VARS)

.PHONY: eco handoff routed-image signoff signoff-base

# content stamps of the later stages
define backend_stamp
	@mkdir -p $(STAMPS)
	@new=$@.$$$$; { echo '$(ORFS_VARS) $(BACKEND_VARS) $(ROUTE_CORES)'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call backend_stamp,$< constraints/func.sdc constraints/shift.sdc flow/cts.tcl flow/post_cts.tcl \
		flow/cts_balance.tcl flow/shift_hold.tcl)

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call backend_stamp,$< flow/global_route.tcl flow/post_route.tcl)

$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	$(call backend_stamp,$< flow/final.tcl)

$(STAMPS)/eco.sha: $(STAMPS)/final.sha FORCE
	$(call backend_stamp,$< flow/eco.tcl flow/shift_hold.tcl constraints/shift.sdc)

$(STAMPS)/eco3.sha: $(STAMPS)/eco.sha FORCE
	$(call backend_stamp,$< flow/eco_final.tcl flow/shift_hold_final.tcl)

# clock tree, with the timing repair that follows it, then hold in scan
# shift in a session with the shift constraints alone
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	$(BACKEND) do-cts
	cp constraints/shift.sdc $(RESULTS)/shift.sdc
	$(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
		SHIFT_INPUT=4_1_cts.odb SHIFT_OUTPUT=4_cts.odb

# global route, antennas, detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	$(BACKEND) NUM_CORES=$(ROUTE_CORES) do-route

# metal fill, extraction, final report and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha $(RESULTS)/5_route.odb
	$(BACKEND) do-finish do-gds

# ECO rounds on the routed database
# Each round repairs hold in scan shift in a session of its own, then slew,
# setup and hold in the functional mode, routes the changed nets and fills
# (flow/eco.tcl), and the stock final report extracts the result. The first
# round works on the extraction of the routed database. Its new nets have no
# parasitics until they are extracted, so the second round repairs again on
# the extraction of the first. Both route every net again, so each
# extraction moves every wire, and the third round (flow/eco_final.tcl)
# buffers the nets still over the slew bound on the second round's
# extraction, repairs hold within 1 ps, and routes only the nets it touches.
# Its result is the signed-off database; the second round's folder keeps the
# name eco.
# Setup repair follows the worst endpoint alone (TNS_END_PERCENT), which
# bounds its run time on a database that misses by a wide margin.
ECO1_RESULTS := $(WORK_HOME)/results/asap7/texel_cache/eco1
ECO2_RESULTS := $(WORK_HOME)/results/asap7/texel_cache/eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/texel_cache/eco3
ECO1 := $(BACKEND) FLOW_VARIANT=eco1 TNS_END_PERCENT=0
ECO2 := $(BACKEND) FLOW_VARIANT=eco TNS_END_PERCENT=0
ECO := $(BACKEND) FLOW_VARIANT=eco3 ECO_SLEW_BUFFER=BUFx4f_ASAP7_75t_L

define eco_round
	mkdir -p $(2)
	for kind in odb sdc spef; do cp $(1).$$kind $(2)/6_routed.$$kind; done
	cp constraints/shift.sdc $(2)/shift.sdc
	$(3) run RUN_SCRIPT=$(CURDIR)/flow/$(5) RUN_LOG_NAME_STEM=6_0_shift_hold \
		SHIFT_INPUT=6_routed.odb SHIFT_OUTPUT=6_shift.odb SHIFT_SPEF=6_routed.spef
	$(3) run RUN_SCRIPT=$(CURDIR)/flow/$(4) RUN_LOG_NAME_STEM=6_0_eco ECO_INPUT=6_shift.odb
	$(3) do-6_report
endef

eco: $(ECO_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.odb: $(STAMPS)/eco.sha $(RESULTS)/6_final.gds
	$(call eco_round,$(RESULTS)/6_final,$(ECO1_RESULTS),$(ECO1),eco.tcl,shift_hold.tcl)

$(ECO2_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(call eco_round,$(ECO1_RESULTS)/6_final,$(ECO2_RESULTS),$(ECO2),eco.tcl,shift_hold.tcl)
	$(ECO2) do-gds

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco3.sha $(ECO2_RESULTS)/6_final.gds
	$(call eco_round,$(ECO2_RESULTS)/6_final,$(ECO_RESULTS),$(ECO),eco_final.tcl,shift_hold_final.tcl)
	$(ECO) do-gds

# hand-off views
# write_timing_model counts the port's driving cell into every arc, so the
# views come from a copy of the constraints without it, one corner a session.
# The typical corner's libraries are named here and not in flow/config.mk,
# which is part of the synthesis stamp.
HANDOFF := $(CURDIR)/build/handoff

handoff: $(HANDOFF)/texel_cache.lef

# views of a final database: its results folder, its flow command, the
# views' folder
define handoff_views
	mkdir -p $(3)
	grep -v '^set_driving_cell' constraints/func.sdc > $(3)/views.sdc
	for corner in slow fast typical; do \
		$(2) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
			CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
			HANDOFF_DIR=$(3) || exit 1; \
	done
	cp $(1)/6_final.gds $(3)/texel_cache.gds
	cp $(1)/6_final.v $(3)/texel_cache.v
	for mode in func shift; do \
		$(2) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode CORNERS=slow \
			HANDOFF_SDC=$(CURDIR)/constraints/$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_DIR=$(3) || exit 1; \
	done
	-$(MAKE) --no-print-directory -f mk/own_checks.mk own-clock-tree-slow OWN_RESULTS=$(1) \
		OWN_TABLE=$(3)/macro_clock_arrivals.rst
	test -s $(3)/macro_clock_arrivals.rst
endef

# the views are written again when the content of their scripts or
# constraints changes, not their dates
$(STAMPS)/handoff.sha: FORCE
	$(call backend_stamp,flow/handoff.tcl flow/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc)

$(HANDOFF)/texel_cache.lef: $(ECO_RESULTS)/6_final.gds $(STAMPS)/handoff.sha
	$(call handoff_views,$(ECO_RESULTS),$(ECO),$(HANDOFF))

# layout picture of the routed design
routed-image: $(ECO_RESULTS)/6_final.gds
	IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_PNG=runs/routed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/layout_image.tcl

# full sign-off run, then the project's own checks on the same database and
# its hand-off views
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FLAGS ?=

signoff-base: $(ECO_RESULTS)/6_final.gds $(MACRO_VIEWS) $(HANDOFF)/texel_cache.lef
	status=0; \
	signoff run signoff/texel_cache.toml -j $(NUM_CORES) -D work=$(patsubst $(CURDIR)/%,%,$(WORK_HOME)) \
		--out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-checks OWN_RESULTS=$(ECO_RESULTS) || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-abstract OWN_RESULTS=$(ECO_RESULTS) \
		OWN_HANDOFF=$(HANDOFF) || status=1; \
	exit $$status
