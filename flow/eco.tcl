source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# the extracted parasitics of the routed layout, read once for each corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}

proc report_slack {stage} {
    foreach corner $::env(CORNERS) {
        utl::report [format "eco %s %s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
            [total_negative_slack -max -corner $corner]]
    }
}

# the pins of a net and where they stand, to find the nets that the repair touched
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]
    }
    return $pins
}

report_slack before

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}

# repair
# repair_design comes first, for slew, capacitance and fanout limits that
# the earlier stages left, such as the scan enable's fanout
remove_fillers
global_route -start_incremental
repair_design -verbose

# Setup is repaired with scan shift off, as in the functional mode, since the
# scan paths would otherwise cross into the register clock and hold the worst
# place. Hold is repaired with scan_en free, because shift has the same tree.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# stubborn hold endpoints
# repair_timing can leave a few endpoints in a round (RSZ-0064), so each that
# still misses gets delay buffers in front of its pin. insert_buffer appends a
# number to the name, which then reads as the repair's own hold buffers.
foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set count [expr {min(4, int(ceil(-$slack / 15.0)))}]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin -buffer_name hold
        }
    }
}

# only new and resized cells move
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# wires of the nets whose pins changed or moved are routed again
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
utl::report "eco: $changed nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# nets named like an instance
# Verilog gives nets and instances one name space, and the clock tree of
# run 7 named its nets after their buffers.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::report "eco: $renamed nets renamed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
