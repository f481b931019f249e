FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OWN_THREADS ?= 4
OWN_DIR ?= build/own_checks
OWN_RESULTS ?= build/flow/results/asap7/texel_cache/base
OWN_ODB ?= $(OWN_RESULTS)/6_final.odb
OWN_SPEF ?= $(OWN_RESULTS)/6_final.spef
OWN_NETLIST ?= $(OWN_RESULTS)/6_final.v
OWN_SDC ?= constraints/func.sdc
OWN_SPEC ?= doc/specification.rst
OWN_TOP ?= texel_cache
OWN_MACRO_PINS ?= 24
OWN_TABLE ?= $(OWN_DIR)/macro_clock_arrivals.rst
OWN_OPENROAD = openroad -no_splash -threads $(OWN_THREADS) -exit

XPROP_RTL ?= $(sort $(wildcard rtl/*.sv)) rtl/macros/fakeregfile_128x64.sv
XPROP_KIT = $(FLOW_HOME)/platforms/asap7/verilog
XPROP_RAMS = fakeram_256x128 fakeram_32x46
XPROP_MODELS = $(patsubst %,$(OWN_DIR)/xprop/%.v,$(XPROP_RAMS)) \
	$(sort $(wildcard $(XPROP_KIT)/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

SCAN_SHIFT_NETLIST ?= $(OWN_NETLIST)

OWN_CASES = tests/cases/own_checks

.PHONY: own-checks own-checks-selftest own-clock-tree-slow own-clock-tree-fast \
	own-cell-mix own-feedthrough own-xprop own-scan-shift

# every check runs even after one has failed
own-checks:
	@status=0; \
	for target in own-clock-tree-slow own-clock-tree-fast own-cell-mix own-feedthrough own-xprop own-scan-shift; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# clock tree
own-clock-tree-slow:
	@mkdir -p $(dir $(OWN_TABLE))
	CLOCK_DB=$(OWN_ODB) CLOCK_SPEF=$(OWN_SPEF) CLOCK_SDC=$(OWN_SDC) CLOCK_SPEC=$(OWN_SPEC) CLOCK_CORNER=slow \
		CLOCK_MACRO_PINS=$(OWN_MACRO_PINS) CLOCK_TABLE=$(OWN_TABLE) \
		$(OWN_OPENROAD) scripts/clock_tree_report.tcl

own-clock-tree-fast:
	CLOCK_DB=$(OWN_ODB) CLOCK_SPEF=$(OWN_SPEF) CLOCK_SDC=$(OWN_SDC) CLOCK_SPEC=$(OWN_SPEC) CLOCK_CORNER=fast \
		CLOCK_MACRO_PINS=$(OWN_MACRO_PINS) \
		$(OWN_OPENROAD) scripts/clock_tree_report.tcl

# cell mix and utilization
own-cell-mix:
	openroad -no_splash -threads $(OWN_THREADS) -python scripts/cell_mix.py $(OWN_ODB)

# feedthrough
own-feedthrough:
	NETLIST=$(OWN_NETLIST) TOP=$(OWN_TOP) sta -no_splash -threads $(OWN_THREADS) -exit scripts/check_no_feedthrough.tcl

# four-state simulation after reset
# the kit's RAM models go through sed first, because Icarus rejects their
# specify blocks (only zero delays and timing checks), and because their writes
# OR the data into the old word, which would keep an unknown word unknown
own-xprop:
	@mkdir -p $(OWN_DIR)/xprop
	for ram in $(XPROP_RAMS); do \
		sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
			$(XPROP_KIT)/$$ram.v > $(OWN_DIR)/xprop/$$ram.v; \
		grep -q 'mem\[addr_in\] <= wd_in;' $(OWN_DIR)/xprop/$$ram.v || exit 1; \
	done
	iverilog -g2012 -s xprop_tb -o $(OWN_DIR)/xprop/xprop.vvp scripts/xprop_sim/xprop_tb.sv $(XPROP_RTL) $(XPROP_MODELS)
	@status=0; timeout 900 vvp -n $(OWN_DIR)/xprop/xprop.vvp > $(OWN_DIR)/xprop/xprop.log 2>&1 || status=$$?; \
	cat $(OWN_DIR)/xprop/xprop.log; \
	test $$status -eq 0 && grep -q '^PASS xprop' $(OWN_DIR)/xprop/xprop.log

# scan shift through every chain
own-scan-shift:
	python3 scripts/scan_shift/scan_shift.py $(SCAN_SHIFT_NETLIST) --top $(OWN_TOP) \
		--model rtl/macros/fakeregfile_128x64.sv --work $(OWN_DIR)/scan_shift

# bad inputs
# each case must fail with its own message, and a pass or a failure for
# another reason fails the self-test
define expect_failure
	@mkdir -p $(OWN_DIR)/selftest
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) > $(OWN_DIR)/selftest/$(1).log 2>&1; then \
		echo "FAIL selftest $(1): the check passed a bad input, see $(OWN_DIR)/selftest/$(1).log"; exit 1; \
	elif grep -q '$(3)' $(OWN_DIR)/selftest/$(1).log; then \
		echo "PASS selftest $(1): $(3)"; \
	else \
		echo "FAIL selftest $(1): no '$(3)' in $(OWN_DIR)/selftest/$(1).log"; exit 1; \
	fi
endef

own-checks-selftest:
	$(call expect_failure,clock_skew,own-clock-tree-slow OWN_ODB=$(OWN_CASES)/clock_skew.def \
		OWN_SPEF=$(OWN_CASES)/clock_skew.spef OWN_SDC=$(OWN_CASES)/clock_skew.sdc OWN_MACRO_PINS=1 \
		OWN_TABLE=$(OWN_DIR)/selftest/clock_skew.rst,FAIL clock_skew)
	$(call expect_failure,clock_without_spef,own-clock-tree-slow OWN_ODB=$(OWN_CASES)/clock_skew.def \
		OWN_SPEF=$(OWN_CASES)/clock_skew_missing.spef OWN_SDC=$(OWN_CASES)/clock_skew.sdc OWN_MACRO_PINS=1,no parasitics file)
	$(call expect_failure,clock_macro_count,own-clock-tree-slow OWN_ODB=$(OWN_CASES)/clock_skew.def \
		OWN_SPEF=$(OWN_CASES)/clock_skew.spef OWN_SDC=$(OWN_CASES)/clock_skew.sdc,found 1 macro clock pins)
	$(call expect_failure,latency_mismatch,own-clock-tree-slow OWN_ODB=$(OWN_CASES)/clock_skew.def \
		OWN_SPEF=$(OWN_CASES)/clock_skew.spef OWN_SDC=$(OWN_CASES)/clock_skew.sdc OWN_MACRO_PINS=1 \
		OWN_SPEC=$(OWN_CASES)/latency_mismatch.rst,states 20 ps of internal clock latency)
	$(call expect_failure,hold_buffers,own-cell-mix OWN_ODB=$(OWN_CASES)/cell_mix.def,FAIL hold_buffer_area)
	$(call expect_failure,slvt_cells,own-cell-mix OWN_ODB=$(OWN_CASES)/cell_mix.def,FAIL slvt_cells)
	$(call expect_failure,feedthrough,own-feedthrough OWN_NETLIST=$(OWN_CASES)/feedthrough.v \
		OWN_TOP=feedthrough_case,FAIL feedthrough: tex_ready reaches req_ready)
	$(call expect_failure,xprop,own-xprop XPROP_RTL=$(OWN_CASES)/xprop_bad_top.sv \
		OWN_DIR=$(OWN_DIR)/selftest,unknown control outputs)
	$(call expect_failure,scan_shift,own-scan-shift SCAN_SHIFT_NETLIST=$(OWN_CASES)/scan_shift_crossed.v \
		OWN_DIR=$(OWN_DIR)/selftest,carries the pattern of chain 10)
