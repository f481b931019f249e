# release 1.1: a write clears a statistics counter
# The RTL and flow of the base stay frozen, so make still builds release
# 1.0.1's database. The RTL and testbench changes are the patch in eco/,
# applied to a copy under build/eco/src, and the layout change is a script on
# the third ECO round's database. The reference model has no registers, so
# the patch leaves it as it is.
ECO_PATCH := eco/counter_clear.patch
ECO_SRC := build/eco/src
ECO_SRC_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
CLEAR_RESULTS := $(WORK_HOME)/results/asap7/texel_cache/counter_clear
CLEAR := $(BACKEND) FLOW_VARIANT=counter_clear
CLEAR_HANDOFF := $(CURDIR)/build/handoff_1_1
CLEAR_SIGNOFF_OUT := build/signoff/eco

.PHONY: eco-src eco-front eco-synth eco-clear eco-handoff eco-signoff

$(STAMPS)/eco_src.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(RTL_FILES) $(sort $(wildcard tb/*.sv)))

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# bench, coverage and mutants of the patched copy, with the bars of the base
eco-front: $(ECO_SRC)/patched $(MACRO_VIEWS)
	signoff run signoff/texel_cache_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_front

# synthesis of the patched RTL, the netlist that the ECO is proved against
eco-synth: $(CLEAR_RESULTS)/1_2_yosys.v

$(STAMPS)/eco_synth.sha: $(STAMPS)/eco_src.sha $(STAMPS)/synth.sha FORCE
	$(call stamp,$(STAMPS)/eco_src.sha $(STAMPS)/synth.sha)

$(CLEAR_RESULTS)/1_2_yosys.v: $(STAMPS)/eco_synth.sha $(ECO_SRC)/patched
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
		FLOORPLAN_DIR=$(FLOORPLAN_DIR) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=counter_clear \
		VERILOG_FILES="$(abspath $(ECO_SRC_RTL))" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		do-yosys-canonicalize do-yosys

# the layout change on the signed-off database
eco-clear: $(CLEAR_RESULTS)/6_final.gds

$(STAMPS)/clear.sha: $(STAMPS)/eco3.sha FORCE
	$(call backend_stamp,$< flow/eco_counter_clear.tcl)

$(CLEAR_RESULTS)/6_final.gds: $(STAMPS)/clear.sha $(ECO_RESULTS)/6_final.gds $(CLEAR_RESULTS)/1_2_yosys.v
	mkdir -p $(CLEAR_RESULTS)
	for kind in odb sdc spef; do cp $(ECO_RESULTS)/6_final.$$kind $(CLEAR_RESULTS)/6_routed.$$kind; done
	$(CLEAR) run RUN_SCRIPT=$(CURDIR)/flow/eco_counter_clear.tcl RUN_LOG_NAME_STEM=6_0_counter_clear \
		ECO_INPUT=6_routed.odb
	$(CLEAR) do-6_report
	$(CLEAR) do-gds

# hand-off views of release 1.1, whose LEF must equal release 1.0.1's
eco-handoff: $(CLEAR_HANDOFF)/texel_cache.lef

$(CLEAR_HANDOFF)/texel_cache.lef: $(CLEAR_RESULTS)/6_final.gds $(HANDOFF)/texel_cache.lef $(STAMPS)/handoff.sha
	$(call handoff_views,$(CLEAR_RESULTS),$(CLEAR),$(CLEAR_HANDOFF))

# sign-off of release 1.1 and the project's own checks on it
eco-signoff: $(CLEAR_RESULTS)/6_final.gds $(MACRO_VIEWS) $(CLEAR_HANDOFF)/texel_cache.lef
	status=0; \
	signoff run signoff/texel_cache_eco.toml -j $(NUM_CORES) -D work=$(patsubst $(CURDIR)/%,%,$(WORK_HOME)) \
		--out $(CLEAR_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-checks OWN_RESULTS=$(CLEAR_RESULTS) \
		OWN_DIR=build/own_checks_1_1 XPROP_RTL="$(ECO_SRC_RTL) rtl/macros/fakeregfile_128x64.sv" || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-abstract OWN_RESULTS=$(CLEAR_RESULTS) \
		OWN_DIR=build/own_checks_1_1 OWN_HANDOFF=$(CLEAR_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-lef-equal OWN_LEF_BASE=$(HANDOFF)/texel_cache.lef \
		OWN_LEF_ECO=$(CLEAR_HANDOFF)/texel_cache.lef || status=1; \
	exit $$status

# every release from one make: the base first, then each ECO on the
# database before it
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory leakage-signoff || status=1; \
	$(MAKE) --no-print-directory fix-signoff || status=1; \
	exit $$status
