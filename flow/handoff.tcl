source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set stem $::env(HANDOFF_DIR)/texel_cache

# macro views of this corner
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $macros} {
        lappend macros $master
    }
}
foreach master $macros {
    if {[get_lib_cells -quiet */$master] eq ""} {
        error "no Liberty view of $master at the $corner corner"
    }
}
puts "handoff: views of [join [lsort $macros] {, }] read at the $corner corner"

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

# The macros have typical views only, so the view's comment marks the arcs
# through them as estimates.
set file [open ${stem}_$corner.lib]
set view [read $file]
close $file
set note "arcs through the SRAM macros rest on their typical-only views and are estimates"
if {[regsub {comment\s*: "";} $view "comment : \"$note\";" view] != 1} {
    error "no comment line in ${stem}_$corner.lib"
}
set file [open ${stem}_$corner.lib w]
puts -nonewline $file $view
close $file

# abstract, and the netlist with the tap and fill cells and supplies
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers ${stem}.lef
    write_verilog -include_pwr_gnd ${stem}_physical.v
}
