source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_routed.sdc
# The stage scripts of the flow bar these cells themselves, and without this
# repair_design took HB1xp67 as a wire buffer, which then drove 24 fF at
# 565 ps of slew (run 13).
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# the extracted parasitics of the routed layout, read once for each corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}

proc report_slack {stage} {
    foreach corner $::env(CORNERS) {
        utl::report [format "eco %s %s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
            [sta::total_negative_slack -max -corner $corner]]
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

set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}

# The hold repair of scan shift ran in a session of its own and left its
# cells unlegalized and their nets unrouted, so they count as changed here.
set shift_cells [dict create]
set added [open $::env(RESULTS_DIR)/$::env(ECO_INPUT).added]
foreach line [split [read $added] \n] {
    if {[llength $line] == 2} {
        lassign $line name nets
        dict set shift_cells $name 1
        foreach net $nets {
            dict unset before $net
        }
    }
}
close $added
utl::report "eco: [dict size $shift_cells] cells from the shift hold repair"

# repair
# repair_design comes first, for slew, capacitance and fanout limits that
# the earlier stages left, such as the scan enable's fanout
# A repair that stops with an error is reported, and the round goes on with
# what it has, since the routed database is still whole.
proc eco_step {name script} {
    if {[catch {uplevel 1 $script} message]} {
        utl::warn FLW 1 "eco: $name stopped: $message"
    }
}
remove_fillers
# The cells held in place are listed after the fill cells are gone: a list
# taken before held deleted fill cells, and locking them corrupted the
# database in a trial on a small routed block.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $shift_cells [$inst getName]]} {
        lappend placed [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental

# Slew and capacitance are repaired with a margin, since the nets that the
# round adds have no extracted parasitics until the next extraction.
eco_step repair_design {repair_design -slew_margin 20 -cap_margin 20 -verbose}

# stubborn hold endpoints
# repair_timing can leave a few endpoints in a round (RSZ-0064), so each that
# still misses gets delay buffers in front of its pin, in up to three rounds.
# A buffer gives about 10 ps at FF, so three buffers left run 12 at -13 ps.
# Endpoints with less than 30 ps of setup slack are left alone.
# insert_buffer appends a number to the name, which then reads as the
# repair's own hold buffers.
proc repair_stubborn_hold {} {
    for {set round 0} {$round < 3} {incr round} {
        # the paths are read before any insertion, which invalidates them
        set misses [dict create]
        foreach corner $::env(CORNERS) {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(HOLD_SLACK_MARGIN) \
                              -group_path_count 500 -endpoint_path_count 1] {
                set pin [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                    dict set misses $pin $slack
                }
            }
        }
        set inserted 0
        dict for {pin slack} $misses {
            if {[get_property [get_pins $pin] slack_max] < 30} {
                continue
            }
            set count [expr {min(6, int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / 10.0)))}]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $pin] -buffer_name hold
            }
            incr inserted $count
        }
        utl::report "eco: hold round $round, $inserted delay buffers"
        if {$inserted == 0} {
            break
        }
    }
}

# functional mode
# Setup is repaired with scan shift off, as in the functional mode, since the
# scan paths would otherwise cross into the register clock and hold the worst
# place. Hold is repaired with scan_en free, because shift has the same tree.
# The global routes kept in a routed database no longer match every net, and
# buffering and pin swaps stopped with RSZ-0074 in trials on a small routed
# block, so setup is repaired by sizing and threshold-voltage swaps only. Its
# margin of 20 ps covers the rerouted nets: at no margin, run 13 read +8.3 ps
# after the repair and -75.9 ps once extracted.
set_case_analysis 0 [get_ports scan_en]
eco_step "setup repair" {
    repair_timing -setup -setup_margin 20 -repair_tns $::env(TNS_END_PERCENT) \
        -skip_last_gasp -sequence "sizeup,vt_swap" -verbose
}
unset_case_analysis [get_ports scan_en]
eco_step "hold repair" {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose}
repair_stubborn_hold
report_slack repaired

# only new and resized cells move
# A resized cell keeps its place and can overlap its neighbour (run 12), so
# only cells whose master is unchanged are held. Cells are found again by
# name, since a repair can remove one.
set held {}
foreach {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# nets whose pins changed or moved, which the global router routes again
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
utl::report "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing starts from no signal wire, keeping the global routes,
# and is bounded, so that a few stubborn violations cannot hold the round for
# hours; what is left shows in the report and at sign-off.
# Routing from the kept wires stopped with DRT-1231 (a scan pin without an
# access point) in its third iteration in run 13 and in run 16, and a restart
# from the wires that the stopped attempt left ended at 437 violations
# (run 16). That attempt rerouted most of the block anyway: its first
# iteration took 12 minutes and left 8,212 violations, where routing from no
# wire took 37 minutes to none in the routing stage of the same run. That
# stage, which starts without signal wires, ended without this error in runs
# 14, 15 and 16.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::report "eco: the wires of all $cleared signal nets destroyed"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 20 -verbose 1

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
# the round leaves the constraints as they were
file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_final.sdc
