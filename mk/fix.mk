# release 1.3: three RTL mends as one ECO on release 1.2's routed database
# The patch in eco/ applies to a copy of release 1.1's patched sources, so
# the RTL and testbench of the earlier releases stay as they are.
FIX_PATCH := eco/fix.patch
FIX_SRC := build/fix/src
FIX_SRC_RTL := $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(RTL_FILES))
FIX_RESULTS := $(WORK_HOME)/results/asap7/texel_cache/fix
FIX := $(BACKEND) FLOW_VARIANT=fix
FIX_HANDOFF := $(CURDIR)/build/handoff_1_3
FIX_SIGNOFF_OUT := build/signoff/fix
FIX_OWN := build/own_checks_1_3

.PHONY: fix-src fix-front fix-entries fix-entries-before fix-xprop fix-synth fix-eco fix-handoff fix-signoff

$(STAMPS)/fix_src.sha: $(STAMPS)/eco_src.sha FORCE
	$(call stamp,$< $(FIX_PATCH))

fix-src: $(FIX_SRC)/patched

$(FIX_SRC)/patched: $(STAMPS)/fix_src.sha $(ECO_SRC)/patched
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(FIX_SRC)/
	patch -p1 -s -d $(FIX_SRC) < $(FIX_PATCH)
	touch $@

# bench, coverage and mutants of the patched copy, with the bars of the base
fix-front: $(FIX_SRC)/patched $(MACRO_VIEWS)
	signoff run signoff/texel_cache_fix.toml --only lock,design,bench,coverage,mutants --out build/signoff/fix_front

# The bench's entries run needs a table of 64 or 96 entries, which the
# sign-off bench cannot set, so it runs here on a copy of the RTL whose
# default is changed. The kit's RAM models lose their specify blocks and take
# a written word as it is, as in own-xprop, and the three kit cells of the
# RTL take the models in tests/models. A run passes as the sign-off bench
# judges one: its last line before Verilator's report is BENCH PASS.
ENTRIES_RUNS := 48 64 96
ENTRIES_KIT := $(FLOW_HOME)/platforms/asap7/verilog
VERILATOR_BENCH := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j $(NUM_CORES) --top-module texel_cache_tb \
	-o bench --x-initial unique --x-assign unique

# sources, the folder, the entries
define entries_run
	rm -rf $(2)/$(3)
	mkdir -p $(2)/$(3)/rtl
	cp $(1)/rtl/*.sv $(2)/$(3)/rtl/
	sed -i 's/^\(  parameter  int PIN_ENTRIES = \)48,$$/\1$(3),/' $(2)/$(3)/rtl/texel_cache.sv
	grep -q '^  parameter  int PIN_ENTRIES = $(3),$$' $(2)/$(3)/rtl/texel_cache.sv
	for ram in fakeram_256x128 fakeram_32x46; do \
		sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
			$(ENTRIES_KIT)/$$ram.v > $(2)/$(3)/$$ram.v; \
		grep -q 'mem\[addr_in\] <= wd_in;' $(2)/$(3)/$$ram.v || exit 1; \
	done
	$(VERILATOR_BENCH) --Mdir $(2)/$(3)/obj $(2)/$(3)/fakeram_*.v rtl/macros/fakeregfile_128x64.sv tests/models/cells.sv \
		$(patsubst rtl/%,$(2)/$(3)/rtl/%,$(RTL_FILES)) $(addprefix $(1)/tb/,texel_tb_pkg.sv l2_model.sv \
		scoreboard.sv port_checker.sv texel_cache_tb.sv) > $(2)/$(3)/build.log 2>&1
	$(2)/$(3)/obj/bench +verilator+seed+1 +test=entries +pin_entries=$(3) +period_ns=1 > $(2)/$(3)/run.log 2>&1 || true
	grep -E '^(INFO|ERROR|BENCH)' $(2)/$(3)/run.log | tail -n 5
endef

build/fix/entries/%/run.log: $(FIX_SRC)/patched
	$(call entries_run,$(FIX_SRC),build/fix/entries,$*)

# release 1.2's RTL with the mended testbench
build/fix/before/src/patched: $(FIX_SRC)/patched $(ECO_SRC)/patched
	rm -rf build/fix/before/src
	mkdir -p build/fix/before/src
	cp -r $(ECO_SRC)/rtl $(FIX_SRC)/tb build/fix/before/src/
	touch $@

build/fix/before/%/run.log: build/fix/before/src/patched
	$(call entries_run,build/fix/before/src,build/fix/before,$*)

# the mended RTL passes at every size
fix-entries: $(foreach entries,$(ENTRIES_RUNS),build/fix/entries/$(entries)/run.log)
	for entries in $(ENTRIES_RUNS); do \
		grep -v '^- ' build/fix/entries/$$entries/run.log | tail -n 1 | grep -qx 'BENCH PASS' || { echo "FAIL entries $$entries"; exit 1; }; \
		! grep -q 'BENCH FAIL' build/fix/entries/$$entries/run.log || { echo "FAIL entries $$entries"; exit 1; }; \
	done
	@echo "PASS entries at $(ENTRIES_RUNS) pin entries"

# release 1.2's RTL fails at 64 and 96 entries
fix-entries-before: build/fix/before/64/run.log build/fix/before/96/run.log
	for entries in 64 96; do \
		! grep -v '^- ' build/fix/before/$$entries/run.log | tail -n 1 | grep -qx 'BENCH PASS' || { echo "FAIL entries $$entries passes on release 1.2"; exit 1; }; \
	done
	@echo "PASS entries fail on release 1.2 at 64 and 96 pin entries"

# four-state simulation of the mended RTL after reset
fix-xprop: $(FIX_SRC)/patched
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-xprop OWN_DIR=build/fix/xprop \
		XPROP_RTL="$(FIX_SRC_RTL) rtl/macros/fakeregfile_128x64.sv"

# synthesis of the patched RTL, the netlist that the ECO is proved against
fix-synth: $(FIX_RESULTS)/1_2_yosys.v

# The stamp follows the patched RTL alone, so that a change of the testbench
# leaves the netlist and the layout change as they are.
$(STAMPS)/fix_synth.sha: $(STAMPS)/synth.sha $(FIX_SRC)/patched FORCE
	$(call stamp,$(STAMPS)/synth.sha $(FIX_SRC_RTL))

$(FIX_RESULTS)/1_2_yosys.v: $(STAMPS)/fix_synth.sha
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
		FLOORPLAN_DIR=$(FLOORPLAN_DIR) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=fix \
		VERILOG_FILES="$(abspath $(FIX_SRC_RTL))" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		do-yosys-canonicalize do-yosys

# the layout change on release 1.2's database
fix-eco: $(FIX_RESULTS)/6_final.gds

$(STAMPS)/fix.sha: $(STAMPS)/leakage.sha FORCE
	$(call backend_stamp,$< flow/eco_fix.tcl)

$(FIX_RESULTS)/6_final.gds: $(STAMPS)/fix.sha $(LEAK_RESULTS)/6_final.gds $(FIX_RESULTS)/1_2_yosys.v
	mkdir -p $(FIX_RESULTS)
	for kind in odb sdc spef; do cp $(LEAK_RESULTS)/6_final.$$kind $(FIX_RESULTS)/6_routed.$$kind; done
	$(FIX) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_fix ECO_INPUT=6_routed.odb
	$(FIX) do-6_report
	$(FIX) do-gds

# hand-off views of release 1.3, whose LEF must equal release 1.2's
fix-handoff: $(FIX_HANDOFF)/texel_cache.lef

$(FIX_HANDOFF)/texel_cache.lef: $(FIX_RESULTS)/6_final.gds $(LEAK_HANDOFF)/texel_cache.lef $(STAMPS)/handoff.sha
	$(call handoff_views,$(FIX_RESULTS),$(FIX),$(FIX_HANDOFF))

# sign-off of release 1.3 and the project's own checks on it
fix-signoff: $(FIX_RESULTS)/6_final.gds $(MACRO_VIEWS) $(FIX_HANDOFF)/texel_cache.lef fix-entries
	status=0; \
	signoff run signoff/texel_cache_fix.toml -j $(NUM_CORES) -D work=$(patsubst $(CURDIR)/%,%,$(WORK_HOME)) \
		--out $(FIX_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-checks OWN_RESULTS=$(FIX_RESULTS) \
		OWN_DIR=$(FIX_OWN) XPROP_RTL="$(FIX_SRC_RTL) rtl/macros/fakeregfile_128x64.sv" || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-abstract OWN_RESULTS=$(FIX_RESULTS) \
		OWN_DIR=$(FIX_OWN) OWN_HANDOFF=$(FIX_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory -f mk/own_checks.mk own-lef-equal OWN_LEF_BASE=$(LEAK_HANDOFF)/texel_cache.lef \
		OWN_LEF_ECO=$(FIX_HANDOFF)/texel_cache.lef || status=1; \
	exit $$status
