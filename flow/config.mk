export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export DESIGN_NAME = texel_cache
export DESIGN_NICKNAME = texel_cache
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# macros
RAM_SHAPES = fakeram_256x128 fakeram_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach shape,$(RAM_SHAPES),$(PLATFORM_DIR)/lef/$(shape).lef)
export ADDITIONAL_LIBS = $(foreach shape,$(RAM_SHAPES),$(PLATFORM_DIR)/lib/NLDM/$(shape).lib)
export GDS_ALLOW_EMPTY = fakeram.* fakeregfile.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the first threshold voltage gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# the stock timing reports take minutes a stage at this size, so
# flow/report_place.tcl reports instead
export SKIP_REPORT_METRICS = 1

include $(PROJECT_DIR)/flow/synth.mk
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/route.mk
