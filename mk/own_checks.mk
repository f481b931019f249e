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
OWN_REGISTER_CLOCK ?= reg_clk
OWN_OPENROAD = openroad -no_splash -threads $(OWN_THREADS) -exit

XPROP_RTL ?= $(sort $(wildcard rtl/*.sv)) rtl/macros/fakeregfile_128x64.sv
XPROP_KIT = $(FLOW_HOME)/platforms/asap7/verilog
XPROP_RAMS = fakeram_256x128 fakeram_32x46
XPROP_MODELS = $(patsubst %,$(OWN_DIR)/xprop/%.v,$(XPROP_RAMS)) \
	$(sort $(wildcard $(XPROP_KIT)/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

SCAN_SHIFT_NETLIST ?= $(OWN_NETLIST)

OWN_HANDOFF ?= build/handoff
OWN_INTERFACE ?= doc/interface.rst
OWN_ABSTRACT_LEF ?= $(OWN_HANDOFF)/texel_cache.lef
OWN_ABSTRACT_SLOW ?= $(OWN_HANDOFF)/texel_cache_slow.lib
OWN_ABSTRACT_FAST ?= $(OWN_HANDOFF)/texel_cache_fast.lib
OWN_ABSTRACT_TYPICAL ?= $(OWN_HANDOFF)/texel_cache_typical.lib
OWN_ABSTRACT_TIMING ?= $(OWN_DIR)/abstract
# the outputs are also judged at these loads in fF, besides the constraints'
# and the largest load that each output's max_capacitance allows
OWN_ABSTRACT_LOADS ?= 1 15
OWN_ABSTRACT_SUFFIX ?=
OWN_ABSTRACT_TIMING_SLOW ?= $(OWN_ABSTRACT_TIMING)/timing_slow$(OWN_ABSTRACT_SUFFIX).txt
OWN_ABSTRACT_TIMING_FAST ?= $(OWN_ABSTRACT_TIMING)/timing_fast$(OWN_ABSTRACT_SUFFIX).txt
OWN_ABSTRACT_TIMING_TYPICAL ?= $(OWN_ABSTRACT_TIMING)/timing_typical$(OWN_ABSTRACT_SUFFIX).txt

OWN_CASES = tests/cases/own_checks

# leakage of the standard cells against the netlist before a threshold
# exchange; the target is a third less at SS
OWN_LEAKAGE_BEFORE ?= build/flow/results/asap7/texel_cache/counter_clear/6_final.v
OWN_LEAKAGE_AT_MOST ?= 0.6667

.PHONY: own-checks own-checks-selftest own-clock-tree-slow own-clock-tree-fast own-clock-tree-typical \
	own-clock-tree-register own-lef-equal \
	own-cell-mix own-feedthrough own-xprop own-scan-shift own-abstract own-abstract-compare own-leakage

# every check runs even after one has failed
own-checks:
	@status=0; \
	for target in own-clock-tree-slow own-clock-tree-fast own-clock-tree-typical own-clock-tree-register own-cell-mix own-feedthrough own-xprop own-scan-shift; do \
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

own-clock-tree-typical:
	CLOCK_DB=$(OWN_ODB) CLOCK_SPEF=$(OWN_SPEF) CLOCK_SDC=$(OWN_SDC) CLOCK_SPEC=$(OWN_SPEC) CLOCK_CORNER=typical \
		CLOCK_MACRO_PINS=$(OWN_MACRO_PINS) \
		$(OWN_OPENROAD) scripts/clock_tree_report.tcl

# the register port's clock reaches no macro
own-clock-tree-register:
	@for corner in slow fast; do \
		CLOCK_DB=$(OWN_ODB) CLOCK_SPEF=$(OWN_SPEF) CLOCK_SDC=$(OWN_SDC) CLOCK_SPEC=$(OWN_SPEC) CLOCK_CORNER=$$corner \
			CLOCK_NAME=$(OWN_REGISTER_CLOCK) CLOCK_MACRO_PINS=0 \
			$(OWN_OPENROAD) scripts/clock_tree_report.tcl || exit 1; \
	done

# leakage by flavour and unit at SS and TT, before and after
own-leakage:
	@mkdir -p $(OWN_DIR)
	python3 scripts/leakage.py $(OWN_NETLIST) --corner TT --before $(OWN_LEAKAGE_BEFORE) \
		--json $(OWN_DIR)/leakage_TT.json > $(OWN_DIR)/leakage_TT.txt || { cat $(OWN_DIR)/leakage_TT.txt; exit 1; }
	python3 scripts/leakage.py $(OWN_NETLIST) --corner SS --before $(OWN_LEAKAGE_BEFORE) \
		--at-most $(OWN_LEAKAGE_AT_MOST) --json $(OWN_DIR)/leakage_SS.json > $(OWN_DIR)/leakage_SS.txt; \
		status=$$?; tail -n 4 $(OWN_DIR)/leakage_SS.txt; exit $$status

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

# hand-off views against the routed database and the interface
# The block is timed at each corner with the parasitics that the hand-off run
# extracted, and a table left by an earlier run is removed first, so that a
# corner that fails to time has no table and fails the comparison. The
# external loads that each view's max_capacitance values allow are read from
# the view first.
own-abstract:
	@mkdir -p $(OWN_DIR)/abstract
	rm -f $(OWN_DIR)/abstract/timing_*.txt $(OWN_DIR)/abstract/limit_loads_*.txt
	@status=0; \
	for view in slow=$(OWN_ABSTRACT_SLOW) fast=$(OWN_ABSTRACT_FAST) typical=$(OWN_ABSTRACT_TYPICAL); do \
		corner=$${view%%=*}; \
		python3 scripts/check_abstract.py --interface $(OWN_INTERFACE) \
			--limit-loads $$corner $${view#*=} $(OWN_DIR)/abstract/limit_loads_$$corner.txt || status=1; \
		ABSTRACT_DB=$(OWN_ODB) ABSTRACT_SPEF=$(OWN_HANDOFF)/texel_cache_$$corner.spef \
			ABSTRACT_SDC=$(OWN_HANDOFF)/views.sdc ABSTRACT_CORNER=$$corner \
			ABSTRACT_TABLE=$(OWN_DIR)/abstract/timing_$$corner.txt ABSTRACT_LOADS="$(OWN_ABSTRACT_LOADS)" \
			ABSTRACT_LIMIT_LOADS=$(OWN_DIR)/abstract/limit_loads_$$corner.txt \
			$(OWN_OPENROAD) scripts/abstract_timing.tcl > $(OWN_DIR)/abstract/timing_$$corner.log 2>&1 || status=1; \
		grep -E '^(FAIL|abstract:)' $(OWN_DIR)/abstract/timing_$$corner.log || tail -5 $(OWN_DIR)/abstract/timing_$$corner.log; \
	done; \
	for suffix in "" $(patsubst %,_load%,$(OWN_ABSTRACT_LOADS)) _limit; do \
		echo "abstract: outputs of the tables timing_*$$suffix.txt"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-abstract-compare \
			OWN_ABSTRACT_TIMING=$(OWN_DIR)/abstract OWN_ABSTRACT_SUFFIX=$$suffix || status=1; \
	done; \
	exit $$status

own-abstract-compare:
	python3 scripts/check_abstract.py --lef $(OWN_ABSTRACT_LEF) --interface $(OWN_INTERFACE) --specification $(OWN_SPEC) \
		--corner slow $(OWN_ABSTRACT_SLOW) $(OWN_ABSTRACT_TIMING_SLOW) \
		--corner fast $(OWN_ABSTRACT_FAST) $(OWN_ABSTRACT_TIMING_FAST) \
		--corner typical $(OWN_ABSTRACT_TYPICAL) $(OWN_ABSTRACT_TIMING_TYPICAL)

# the abstract of an ECO must equal the base's, since the chip's floorplan
# rests on it
own-lef-equal:
	@test -s $(OWN_LEF_BASE) && test -s $(OWN_LEF_ECO)
	@if cmp -s $(OWN_LEF_BASE) $(OWN_LEF_ECO); then \
		echo "PASS lef_equal: $(OWN_LEF_ECO) equals $(OWN_LEF_BASE)"; \
	else \
		diff $(OWN_LEF_BASE) $(OWN_LEF_ECO) | head -20; \
		echo "FAIL lef_equal: $(OWN_LEF_ECO) differs from $(OWN_LEF_BASE)"; exit 1; \
	fi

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

# a reduced block with one port on each edge, which must pass as it is
ABSTRACT_CASE = $(OWN_CASES)/abstract
ABSTRACT_CASE_VARS = OWN_INTERFACE=$(ABSTRACT_CASE)/interface.rst OWN_ABSTRACT_LEF=$(ABSTRACT_CASE)/texel_cache.lef \
	OWN_ABSTRACT_SLOW=$(ABSTRACT_CASE)/texel_cache_slow.lib OWN_ABSTRACT_FAST=$(ABSTRACT_CASE)/texel_cache_fast.lib \
	OWN_ABSTRACT_TYPICAL=$(ABSTRACT_CASE)/texel_cache_typical.lib OWN_ABSTRACT_TIMING=$(ABSTRACT_CASE)

own-checks-selftest:
	@mkdir -p $(OWN_DIR)/selftest
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-abstract-compare $(ABSTRACT_CASE_VARS) \
			> $(OWN_DIR)/selftest/abstract_good.log 2>&1; then \
		echo "PASS selftest abstract_good: the reduced block passes"; \
	else \
		echo "FAIL selftest abstract_good: the good case fails, see $(OWN_DIR)/selftest/abstract_good.log"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-abstract-compare $(ABSTRACT_CASE_VARS) \
			OWN_ABSTRACT_SUFFIX=_limit > $(OWN_DIR)/selftest/abstract_good_limit.log 2>&1; then \
		echo "PASS selftest abstract_good_limit: the reduced block passes at each output's max_capacitance"; \
	else \
		echo "FAIL selftest abstract_good_limit: the good case fails, see $(OWN_DIR)/selftest/abstract_good_limit.log"; \
		exit 1; \
	fi
	@python3 scripts/check_abstract.py --interface $(ABSTRACT_CASE)/interface.rst --limit-loads slow \
		$(ABSTRACT_CASE)/texel_cache_slow.lib $(OWN_DIR)/selftest/limit_loads_slow.txt \
		> $(OWN_DIR)/selftest/abstract_limit_loads.log 2>&1 \
		&& diff $(ABSTRACT_CASE)/limit_loads_slow.txt $(OWN_DIR)/selftest/limit_loads_slow.txt \
		>> $(OWN_DIR)/selftest/abstract_limit_loads.log 2>&1 \
		&& echo "PASS selftest abstract_limit_loads: the loads at max_capacitance are those of the view" \
		|| { echo "FAIL selftest abstract_limit_loads: see $(OWN_DIR)/selftest/abstract_limit_loads.log"; exit 1; }
	@if python3 scripts/check_abstract.py --interface $(ABSTRACT_CASE)/interface.rst --limit-loads slow \
			$(ABSTRACT_CASE)/texel_cache_slow_nolimits.lib $(OWN_DIR)/selftest/limit_loads_none.txt \
			> $(OWN_DIR)/selftest/abstract_limit_loads_none.log 2>&1; then \
		echo "FAIL selftest abstract_limit_loads_none: loads written from a view without max_capacitance"; exit 1; \
	elif grep -q 'outputs have no max_capacitance' $(OWN_DIR)/selftest/abstract_limit_loads_none.log; then \
		echo "PASS selftest abstract_limit_loads_none: outputs have no max_capacitance"; \
	else \
		echo "FAIL selftest abstract_limit_loads_none: see $(OWN_DIR)/selftest/abstract_limit_loads_none.log"; exit 1; \
	fi
	$(call expect_failure,lef_equal,own-lef-equal OWN_LEF_BASE=$(ABSTRACT_CASE)/texel_cache.lef \
		OWN_LEF_ECO=$(ABSTRACT_CASE)/texel_cache_pin_moved.lef,FAIL lef_equal)
	$(call expect_failure,abstract_pin_edge,own-abstract-compare $(ABSTRACT_CASE_VARS) \
		OWN_ABSTRACT_LEF=$(ABSTRACT_CASE)/texel_cache_pin_moved.lef,pin tex_valid is on the north edge)
	$(call expect_failure,abstract_arc,own-abstract-compare $(ABSTRACT_CASE_VARS) \
		OWN_ABSTRACT_SLOW=$(ABSTRACT_CASE)/texel_cache_slow_arc.lib,worst by 25.00 ps at setup of req_valid rise to clk)
	$(call expect_failure,abstract_pin_capacitance,own-abstract-compare $(ABSTRACT_CASE_VARS) \
		OWN_ABSTRACT_SLOW=$(ABSTRACT_CASE)/texel_cache_slow_pincap.lib,worst by 15.52 ps at output of tex_valid rise to clk)
	$(call expect_failure,abstract_corner,own-abstract-compare $(ABSTRACT_CASE_VARS) \
		OWN_ABSTRACT_TYPICAL=$(ABSTRACT_CASE)/texel_cache_none.lib,no Liberty view at)
	$(call expect_failure,abstract_no_limits,own-abstract-compare $(ABSTRACT_CASE_VARS) \
		OWN_ABSTRACT_SLOW=$(ABSTRACT_CASE)/texel_cache_slow_nolimits.lib,output tex_valid has no max_capacitance)
	$(call expect_failure,abstract_clock_limit,own-abstract-compare $(ABSTRACT_CASE_VARS) \
		OWN_ABSTRACT_SLOW=$(ABSTRACT_CASE)/texel_cache_slow_noclocklimit.lib,input clk has no max_transition)
	$(call expect_failure,abstract_max_capacitance,own-abstract-compare $(ABSTRACT_CASE_VARS) \
		OWN_ABSTRACT_SLOW=$(ABSTRACT_CASE)/texel_cache_slow_maxcap.lib,output tex_valid allows 34.00 fF of external load)
	$(call expect_failure,abstract_slew_at_limit,own-abstract-compare $(ABSTRACT_CASE_VARS) OWN_ABSTRACT_SUFFIX=_limit \
		OWN_ABSTRACT_SLOW=$(ABSTRACT_CASE)/texel_cache_slow_slew.lib \
		OWN_ABSTRACT_TIMING_SLOW=$(ABSTRACT_CASE)/timing_slow_limit_slew.txt,output tex_valid: slew 352.40 ps at 28.00 fF)
	$(call expect_failure,abstract_limit_load,own-abstract-compare $(ABSTRACT_CASE_VARS) OWN_ABSTRACT_SUFFIX=_limit \
		OWN_ABSTRACT_TIMING_SLOW=$(ABSTRACT_CASE)/timing_slow_limit_slew.txt,output tex_valid was timed at 28.0000 fF)
	$(call expect_failure,clock_skew,own-clock-tree-slow OWN_ODB=$(OWN_CASES)/clock_skew.def \
		OWN_SPEF=$(OWN_CASES)/clock_skew.spef OWN_SDC=$(OWN_CASES)/clock_skew.sdc OWN_MACRO_PINS=1 \
		OWN_TABLE=$(OWN_DIR)/selftest/clock_skew.rst,FAIL clock_skew)
	$(call expect_failure,clock_without_spef,own-clock-tree-slow OWN_ODB=$(OWN_CASES)/clock_skew.def \
		OWN_SPEF=$(OWN_CASES)/clock_skew_missing.spef OWN_SDC=$(OWN_CASES)/clock_skew.sdc OWN_MACRO_PINS=1,no parasitics file)
	$(call expect_failure,register_clock,own-clock-tree-register OWN_ODB=$(OWN_CASES)/clock_skew.def \
		OWN_SPEF=$(OWN_CASES)/clock_skew.spef OWN_SDC=$(OWN_CASES)/clock_skew.sdc,defines no clock reg_clk)
	$(call expect_failure,clock_macro_count,own-clock-tree-slow OWN_ODB=$(OWN_CASES)/clock_skew.def \
		OWN_SPEF=$(OWN_CASES)/clock_skew.spef OWN_SDC=$(OWN_CASES)/clock_skew.sdc,found 1 macro clock pins)
	$(call expect_failure,latency_mismatch,own-clock-tree-slow OWN_ODB=$(OWN_CASES)/clock_skew.def \
		OWN_SPEF=$(OWN_CASES)/clock_skew.spef OWN_SDC=$(OWN_CASES)/clock_skew.sdc OWN_MACRO_PINS=1 \
		OWN_SPEC=$(OWN_CASES)/latency_mismatch.rst,states 20 ps of internal clock latency)
	$(call expect_failure,leakage_function,own-leakage OWN_NETLIST=$(OWN_CASES)/leakage_function.v \
		OWN_LEAKAGE_BEFORE=$(OWN_CASES)/leakage_before.v OWN_DIR=$(OWN_DIR)/selftest,not a threshold exchange)
	$(call expect_failure,leakage_unread,own-leakage OWN_NETLIST=$(OWN_CASES)/leakage_unread.v \
		OWN_LEAKAGE_BEFORE=$(OWN_CASES)/leakage_before.v OWN_DIR=$(OWN_DIR)/selftest,unread line: specify)
	$(call expect_failure,leakage_target,own-leakage OWN_NETLIST=$(OWN_CASES)/leakage_after.v \
		OWN_LEAKAGE_BEFORE=$(OWN_CASES)/leakage_before.v OWN_DIR=$(OWN_DIR)/selftest OWN_LEAKAGE_AT_MOST=0.05,more than 0.05)
	$(call expect_failure,hold_buffers,own-cell-mix OWN_ODB=$(OWN_CASES)/cell_mix.def,FAIL hold_buffer_area)
	$(call expect_failure,slvt_cells,own-cell-mix OWN_ODB=$(OWN_CASES)/cell_mix.def,FAIL slvt_cells)
	$(call expect_failure,feedthrough,own-feedthrough OWN_NETLIST=$(OWN_CASES)/feedthrough.v \
		OWN_TOP=feedthrough_case,FAIL feedthrough: tex_ready reaches req_ready)
	$(call expect_failure,xprop,own-xprop XPROP_RTL=$(OWN_CASES)/xprop_bad_top.sv \
		OWN_DIR=$(OWN_DIR)/selftest,unknown control outputs)
	$(call expect_failure,scan_shift,own-scan-shift SCAN_SHIFT_NETLIST=$(OWN_CASES)/scan_shift_crossed.v \
		OWN_DIR=$(OWN_DIR)/selftest,carries the pattern of chain 10)
