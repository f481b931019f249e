source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set stem $::env(HANDOFF_DIR)/texel_cache

# constraints of the views, the committed ones without driving cells
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_DIR)/views.sdc

# parasitics of this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_$corner.spef
read_spef ${stem}_$corner.spef

# timing view, with the clock's source latency left to the chip
set_clock_latency -source 0 [all_clocks]
write_timing_model ${stem}_$corner.lib

# abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers ${stem}.lef
}
