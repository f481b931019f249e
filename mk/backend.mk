# clock tree
CTS_VARS := \
	TIMING_SDC=$(CURDIR)/constraints/func.sdc \
	PRE_CTS_TCL=$(CURDIR)/flow/cts.tcl \
	POST_CTS_TCL=$(CURDIR)/flow/post_cts.tcl \
	SKIP_CTS_REPAIR_TIMING=1 \
	CTS_BUF_LIST="BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
	HOLD_SLACK_MARGIN=15 \
	TNS_END_PERCENT=0

# global and detailed route
ROUTE_VARS := \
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

.PHONY: eco handoff signoff

# content stamps of the later stages
define backend_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(ORFS_VARS) $(BACKEND_VARS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call backend_stamp,$< constraints/func.sdc flow/cts.tcl flow/post_cts.tcl)

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call backend_stamp,$< flow/global_route.tcl flow/post_route.tcl)

$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	$(call backend_stamp,$< flow/final.tcl)

# clock tree, with the timing repair that follows it
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	$(BACKEND) do-cts

# global route, antennas, detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	$(BACKEND) do-route

# metal fill, extraction, final report and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha $(RESULTS)/5_route.odb
	$(BACKEND) do-finish do-gds
