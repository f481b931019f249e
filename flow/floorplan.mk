export FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/flow/floorplan
export PRE_FLOORPLAN_TCL = $(FLOORPLAN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# the floorplan has no wires to time, so its repair only removes the
# buffers of synthesis and leaves the rest to placement
export REMOVE_ABC_BUFFERS = 1

export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export SCAN_EXCLUDE = $(PROJECT_DIR)/flow/nonscan.txt
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
