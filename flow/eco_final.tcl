source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}

# The last ECO round works on the extracted parasitics of the second round
# and routes only the nets it touches. The rounds before it insert buffers
# whose new nets have no parasitics until they are extracted (EST-0027), and
# route every net again, so each extraction moves every wire: run 17's second
# round repaired 60 slew violations on the first round's extraction, and its
# own extraction showed 16 pins over the limit at SS on four nets of its new
# buffers (up to 71 um from driver to load, 384 ps at place14780/A) and one
# scan hop 0.3 ps short of hold in shift. Here the only new cells are the
# shift session's hold buffers, a buffer on each net over the slew bound, and
# functional hold buffers for an endpoint within 1 ps; every other wire stays.

proc slack_line {stage} {
    foreach corner $::env(CORNERS) {
        utl::report [format "eco final %s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}

# a net's pins and where they stand, to find the nets whose wires change
proc pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend places [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]
    }
    return $places
}

slack_line before
set kept [dict create]
foreach net [$block getNets] {
    dict set kept [$net getName] [pin_places $net]
}
set shift_cells [dict create]
set added [open $::env(RESULTS_DIR)/$::env(ECO_INPUT).added]
foreach line [split [read $added] \n] {
    if {[llength $line] == 2} {
        lassign $line name nets
        dict set shift_cells $name 1
        foreach net $nets {
            dict unset kept $net
        }
    }
}
close $added
utl::report "eco final: [dict size $shift_cells] cells from the shift hold repair"
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $shift_cells [$inst getName]]} {
        lappend placed [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental

# slew on long wires
# The Liberty limit is 320 ps. Sizing the driver of place14780/A up to
# BUFx16f left the pin over 288 ps in a trial on run 17's second round: the
# wire's own resistance sets the slew there. So each net with a load pin over
# 90% of the limit gets a buffer halfway between its driver and the centre of
# its loads, which halves the wire that each driver sees.
set slew_bound [expr {0.9 * 320.0}]
set_max_transition $slew_bound [current_design]
report_check_types -max_slew -violators -no_line_splits > $::env(REPORTS_DIR)/eco_final_slew.rpt
set file [open $::env(REPORTS_DIR)/eco_final_slew.rpt]
set slow_nets {}
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        set net [get_full_name [[get_pins $pin] net]]
        if {$net ni $slow_nets} {
            lappend slow_nets $net
        }
    }
}
close $file
set_max_transition 320 [current_design]
set micron [$block getDbUnitsPerMicron]
foreach name $slow_nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set x [lindex [[$iterm getInst] getLocation] 0]
            set y [lindex [[$iterm getInst] getLocation] 1]
        }
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $x $y]
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
        utl::warn FLW 2 "eco final: net $name is left as it is, it has no cell driver or load"
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set x [expr {([lindex $driver 0] + $sum_x / [llength $loads]) / 2.0 / $micron}]
    set y [expr {([lindex $driver 1] + $sum_y / [llength $loads]) / 2.0 / $micron}]
    insert_buffer -net [get_nets $name] -buffer_cell $::env(ECO_SLEW_BUFFER) -location [list $x $y] -buffer_name slew
    utl::report [format "eco final: net %s of %d loads, buffer at %.1f %.1f um" $name [llength $loads] $x $y]
}
utl::report "eco final: [llength $slow_nets] nets with a load pin over $slew_bound ps on the extracted wires"

# functional hold, on the endpoints within 1 ps only
if {[catch {repair_timing -hold -hold_margin 1 -verbose} message]} {
    utl::warn FLW 4 "eco final: hold repair stopped: $message"
}
slack_line repaired

# only new and resized cells move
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

# the box around a net's pins, in database units
proc pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# the wires of the nets whose pins changed or moved are routed again, and
# every other wire stays
set changed 0
set changed_boxes {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $kept $name] && [dict get $kept $name] eq [pin_places $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set box [pin_box $net]
    if {$box ne {}} {
        lappend changed_boxes $box
    }
    incr changed
}
utl::report "eco final: $changed nets routed again"

# The trunk and H-tree nets route again with the changed nets that may come
# near them. Their rule (flow/cts.tcl) asks three times the minimum spacing
# on M6 and M7, and the kit asks 72 nm on M6 beside a wire wider than 33 nm.
# Run 17's third round kept those wires and routed two of its nets 48 nm from
# the trunk and a branch on M6 with no violation in the router's own report,
# and sign-off found 3 spacing markers there: the router held the rule's
# spacing for the nets it routed, not for the kept wires of another net. A
# trial on that database that destroyed the wires of the two nets, of the
# trunk and of the branch and routed the four again cleared every marker. So
# each net with a non-default rule whose pin box meets the pin box of a
# changed net, grown by 10 um, is routed again.
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set ruled {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    lassign [pin_box $net] x0 y0 x1 y1
    foreach box $changed_boxes {
        lassign $box a0 b0 a1 b1
        if {$a0 - $reach <= $x1 && $x0 <= $a1 + $reach && $b0 - $reach <= $y1 && $y0 <= $b1 + $reach} {
            odb::dbWire_destroy [$net getWire]
            lappend ruled [$net getName]
            break
        }
    }
}
utl::report "eco final: [llength $ruled] nets of the clock trunk rule routed again: [join $ruled {, }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt
# Should the router stop with DRT-1231 on the kept wires (runs 13 and 16),
# every signal wire is destroyed, keeping the global routes, and the block is
# routed once more from none, as the earlier rounds route it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_final_route_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    utl::report "eco final: DRT-1231, the wires of all $cleared signal nets destroyed"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_final_route_drc.rpt -droute_end_iter 20 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::report "eco final: $renamed nets renamed"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_final.sdc
