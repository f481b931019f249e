# release 1.2: leakage recovery by threshold exchange on release 1.1's
# routed database
# No cell is added, removed or moved and no wire changes: a cell takes the
# same cell of a higher threshold, drawn with the same size and pins. The
# script judges each exchange in three sessions (flow/eco_leakage.tcl), the
# stock final report extracts the result again, and the GDS is written anew.
LEAK_RESULTS := $(WORK_HOME)/results/asap7/texel_cache/leakage
LEAK := $(BACKEND) FLOW_VARIANT=leakage
LEAK_HANDOFF := $(CURDIR)/build/handoff_1_2
LEAK_SIGNOFF_OUT := build/signoff/leakage
LEAK_OWN := build/own_checks_1_2

.PHONY: leakage-eco leakage-handoff leakage-signoff

$(STAMPS)/leakage.sha: $(STAMPS)/clear.sha FORCE
	$(call backend_stamp,$< flow/eco_leakage.tcl constraints/func.sdc constraints/shift.sdc)

leakage-eco: $(LEAK_RESULTS)/6_final.gds

# the three sessions load the slow, typical and fast corners
$(LEAK_RESULTS)/6_final.gds: $(STAMPS)/leakage.sha $(CLEAR_RESULTS)/6_final.gds
	mkdir -p $(LEAK_RESULTS)
	rm -f $(LEAK_RESULTS)/leakage_*.txt
	for kind in odb sdc spef; do cp $(CLEAR_RESULTS)/6_final.$$kind $(LEAK_RESULTS)/6_routed.$$kind; done
	for step in func shift final; do \
		$(LEAK) run RUN_SCRIPT=$(CURDIR)/flow/eco_leakage.tcl RUN_LOG_NAME_STEM=6_0_leakage_$$step \
			ECO_INPUT=6_routed.odb LEAKAGE_STEP=$$step CORNERS='slow typical fast' \
			TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
			LEAKAGE_SDC_func=$(CURDIR)/constraints/func.sdc LEAKAGE_SDC_shift=$(CURDIR)/constraints/shift.sdc \
			|| exit 1; \
	done
	$(LEAK) do-6_report
	$(LEAK) do-gds

# hand-off views of release 1.2, whose LEF must equal release 1.1's
leakage-handoff: $(LEAK_HANDOFF)/texel_cache.lef

$(LEAK_HANDOFF)/texel_cache.lef: $(LEAK_RESULTS)/6_final.gds $(CLEAR_HANDOFF)/texel_cache.lef $(STAMPS)/handoff.sha
	$(call handoff_views,$(LEAK_RESULTS),$(LEAK),$(LEAK_HANDOFF))

# sign-off of release 1.2 and the project's own checks on it
leakage-signoff: $(LEAK_RESULTS)/6_final.gds $(MACRO_VIEWS) $(LEAK_HANDOFF)/texel_cache.lef
	status=0; \
	signoff run signoff/texel_cache_leakage.toml -j $(NUM_CORES) -D work=$(patsubst $(CURDIR)/%,%,$(WORK_HOME)) \
		--out $(LEAK_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-checks OWN_RESULTS=$(LEAK_RESULTS) \
		OWN_DIR=$(LEAK_OWN) XPROP_RTL="$(ECO_SRC_RTL) rtl/macros/fakeregfile_128x64.sv" || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-abstract OWN_RESULTS=$(LEAK_RESULTS) \
		OWN_DIR=$(LEAK_OWN) OWN_HANDOFF=$(LEAK_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-lef-equal OWN_LEF_BASE=$(CLEAR_HANDOFF)/texel_cache.lef \
		OWN_LEF_ECO=$(LEAK_HANDOFF)/texel_cache.lef || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-leakage OWN_NETLIST=$(LEAK_RESULTS)/6_final.v \
		OWN_LEAKAGE_BEFORE=$(CLEAR_RESULTS)/6_final.v OWN_DIR=$(LEAK_OWN) || status=1; \
	exit $$status
