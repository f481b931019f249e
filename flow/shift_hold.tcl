source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(SHIFT_INPUT) shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The functional constraints keep the hops between the register port and the
# core under the exceptions between clk and reg_clk, even with the test mode
# set by case analysis, so hold in scan shift is repaired in a session of its
# own with the shift constraints alone.
if {[info exists ::env(SHIFT_SPEF)]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(SHIFT_SPEF)
    }
} else {
    estimate_parasitics -placement
}

proc report_hold {stage} {
    foreach corner $::env(CORNERS) {
        utl::report [format "shift %s %s: hold %.1f ps, hold tns %.1f ps" $stage $corner \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

report_hold before
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {![info exists ::env(SHIFT_SPEF)]} {
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}
report_hold repaired

# the cells that the repair added, and the nets on their pins, for the round
# that legalizes and routes them
set added [open $::env(RESULTS_DIR)/$::env(SHIFT_OUTPUT).added w]
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        puts $added [list [$inst getName] $nets]
    }
}
close $added
write_db $::env(RESULTS_DIR)/$::env(SHIFT_OUTPUT)
