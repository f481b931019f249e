source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}

# Release 1.3 changes the logic in three places (eco/fix.patch):
# - the core reset no longer clears core_ack and read_data, so each flop's
#   reset pin (the one pin at its next-state gate that the core reset reaches
#   through buffers and inverters) moves to a tie cell at the level it has
#   outside a reset
# - STALLS also counts the cycles in which a pass in the ring cannot issue or
#   a pass that failed its decision waits for it again:
#     retry_wait' = ~core_reset & (decide_fail | retry_wait & ~decide_valid)
#     walk_wait = retry_wait | (issue != tail) & ~issue_valid
#     event_stall' = ~core_reset & (tile_valid & ~front_move | walk_wait)
# - the per-bank counts of the pin table are wider, which changes nothing at
#   48 entries
# Every flop has only an inverted output, so each input is taken from the QN
# of its register, and retry_wait is held inverted. issue == tail is the
# comparator that release 1.2 already has for issue_valid. The cells after
# issue_valid and ~decide_fail are SLVT, because these signals arrive late in
# the cycle. The others are RVT, the flavour of most cells of release 1.2.
# Every load that the change adds to a net of release 1.2 is kept off the
# weak drivers of the ring's critical paths: an XOR2 on each issue flop and an
# OR2 at issue_valid's gate (an AOI211x1 with 12 fF) cost those paths 35 ps
# at SS after routing (Runs, Run 34).

proc slack_line {stage} {
    foreach corner $::env(CORNERS) {
        utl::report [format "eco fix %s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 31 "eco fix: no instance $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 32 "eco fix: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc qn_net {name} {
    set net [[pin_of [find_inst $name] QN] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 33 "eco fix: QN of $name drives no net"
    }
    return $net
}

proc output_among {iterms} {
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {net} {
    return [output_among [$net getITerms]]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# the source of a net through buffers and inverters, and the inverters passed
proc trace_source {net} {
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $net $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst]} {
        } elseif {[string match INV* $master]} {
            incr inverted
        } else {
            return [list $net $inverted]
        }
        set net [[input_of $inst] getNet]
    }
}

# of a net and the nets that buffers copy it to, the one with the strongest
# driver
proc strongest_buffered {net} {
    set best $net
    set best_drive 0
    set waiting [list $net]
    while {[llength $waiting] > 0} {
        set waiting [lassign $waiting here]
        foreach iterm [$here getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst]} {
                continue
            }
            set out [[output_among [$inst getITerms]] getNet]
            regexp {x([0-9]+)} [[$inst getMaster] getName] -> drive
            if {$drive > $best_drive} {
                set best $out
                set best_drive $drive
            }
            lappend waiting $out
        }
    }
    return $best
}

# the gate that computes a flop's next state, through buffers and one inverter
proc next_state_gate {flop} {
    set gate [[driver_of [[pin_of $flop D] getNet]] getInst]
    while {[is_buffer $gate]} {
        set gate [[driver_of [[input_of $gate] getNet]] getInst]
    }
    if {[string match INV* [[$gate getMaster] getName]]} {
        set gate [[driver_of [[input_of $gate] getNet]] getInst]
    }
    return $gate
}

# the inputs of a gate that trace to a net, each with its inverter count
proc pins_from {gate source} {
    set found {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [trace_source [$iterm getNet]] net inverted
        if {$net eq $source} {
            lappend found $iterm [expr {$inverted % 2}]
        }
    }
    return $found
}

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
global_route -start_incremental

# new cells
proc add_cell {master name inputs} {
    global block
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        utl::error FLW 34 "eco fix: no cell $master"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    set pins [lmap term [$lib_master getMTerms] {expr {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" ? [$term getName] : [continue]}}]
    if {[llength $pins] != [llength $inputs]} {
        utl::error FLW 35 "eco fix: $master has [llength $pins] inputs, [llength $inputs] given"
    }
    foreach pin [lsort $pins] net $inputs {
        [$inst findITerm $pin] connect $net
    }
    set out [odb::dbNet_create $block ${name}_net]
    foreach term [$lib_master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
            [$inst findITerm [$term getName]] connect $out
        }
    }
    return $out
}

set reset_net [qn_net {core_reset$_DFF_P_}]

# register port: core_ack and read_data leave the core reset
set held_flops [list [find_inst {u_register_port.core_ack$_SDFFE_PP0P_}]]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend held_flops [find_inst "u_register_port.read_data\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
set tie_pins {0 {} 1 {}}
foreach flop $held_flops {
    set found [pins_from [next_state_gate $flop] $reset_net]
    if {[llength $found] != 2} {
        utl::error FLW 36 "eco fix: [$flop getName] has [expr {[llength $found] / 2}] reset pins at its next-state gate"
    }
    # the pin's level outside a reset: reset_net is ~core_reset
    lassign $found iterm inverted
    dict lappend tie_pins [expr {1 - $inverted}] $iterm
}
utl::report "eco fix: [llength $held_flops] flops leave the core reset, [llength [dict get $tie_pins 1]] pins tied high, [llength [dict get $tie_pins 0]] tied low"

# one tie cell for every eight pins, in order of place
set ties 0
foreach level {0 1} master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} {
    set pins [lsort -command {apply {{a b} {
        lassign [[$a getInst] getLocation] ax ay
        lassign [[$b getInst] getLocation] bx by
        expr {$ax + $ay - $bx - $by}
    }}} [dict get $tie_pins $level]]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set net [add_cell $master eco_fix_tie$ties {}]
        incr ties
        foreach iterm [lrange $pins $first [expr {$first + 7}]] {
            $iterm connect $net
        }
    }
}

# walk wait
set decide_flop [find_inst {u_tag_lookup.decide_valid$_SDFF_PP0_}]
set decide_valid_n [qn_net {u_tag_lookup.decide_valid$_SDFF_PP0_}]
# stage7_valid' = ~core_reset & ~decide_fail & issue_valid and
# decide_valid' = ~core_reset & ~decide_fail & stage7_valid: of the inputs of
# the first gate, ~decide_fail is the one that the second shares, and
# issue_valid the other one that is not the reset
set stage7_gate [next_state_gate [find_inst {u_tag_lookup.stage7_valid$_SDFF_PP0_}]]
set decide_sources {}
foreach iterm [[next_state_gate $decide_flop] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend decide_sources [lindex [trace_source [$iterm getNet]] 0]
    }
}
set local_reset {}
set decide_pass {}
set issue_valid {}
foreach iterm [$stage7_gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [trace_source [$iterm getNet]] source inverted
    if {$source eq $reset_net && $inverted % 2 == 0} {
        lappend local_reset [$iterm getNet]
    } elseif {$source in $decide_sources} {
        lappend decide_pass [$iterm getNet]
    } else {
        lappend issue_valid [$iterm getNet]
    }
}
if {[llength $local_reset] != 1 || [llength $decide_pass] != 1 || [llength $issue_valid] != 1} {
    utl::error FLW 38 "eco fix: [$stage7_gate getName] has [llength $local_reset] reset, [llength $decide_pass] decision and [llength $issue_valid] issue inputs"
}
# issue_valid is taken at the strongest buffer of its tree, whose drive
# hides the new load from the gate
lassign [trace_source [lindex $issue_valid 0]] issue_valid inverted
if {$inverted % 2} {
    utl::error FLW 41 "eco fix: issue_valid reaches [$stage7_gate getName] inverted"
}
set issue_valid [strongest_buffered $issue_valid]
set not_reset [lindex $local_reset 0]
set decide_pass [lindex $decide_pass 0]

# issue == tail: the AND3 of three equality gates, one for each bit of the
# ring's pointers, both taken at QN through buffers
set equal_nets {}
foreach bit {0 1 2} {
    set issue_qn [qn_net "u_tag_lookup.issue\\\[$bit\\\]\$_SDFFE_PP0P_"]
    set tail_qn [qn_net "u_tag_lookup.tail\\\[$bit\\\]\$_SDFFE_PP0P_"]
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match XNOR2* $master]} {
            set want 0
        } elseif {[string match XOR2* $master]} {
            set want 1
        } else {
            continue
        }
        set sources {}
        set parity $want
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [trace_source [$iterm getNet]] source inverted
                lappend sources $source
                incr parity $inverted
            }
        }
        if {[lsort $sources] eq [lsort [list $issue_qn $tail_qn]] && $parity % 2 == 0} {
            lappend found [[output_among [$inst getITerms]] getNet]
        }
    }
    lappend equal_nets $found
}
set same {}
foreach net [lindex $equal_nets 0] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match AND3* [[$inst getMaster] getName]]} {
            continue
        }
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}]
        set matched 1
        foreach want $equal_nets {
            if {[llength [lmap net $inputs {expr {$net in $want ? $net : [continue]}}]] != 1} {
                set matched 0
            }
        }
        if {$matched} {
            lappend same [[output_among [$inst getITerms]] getNet]
        }
    }
}
if {[llength $same] != 1} {
    utl::error FLW 42 "eco fix: [llength $same] gates compare issue with tail"
}
set same [lindex $same 0]
utl::report "eco fix: issue == tail taken at net [$same getName], issue_valid at net [$issue_valid getName]"
set not_held [add_cell OR2x2_ASAP7_75t_SL eco_fix_not_held [list $same $issue_valid]]

# retry_wait: D = ~(core_reset | ~decide_fail & (~retry_wait | decide_valid)),
# QN = ~retry_wait
set retry_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set retry_flop [odb::dbInst_create $block $retry_master {u_tag_lookup.retry_wait$_SDFFE_PP0P_}]
set retry_n [odb::dbNet_create $block eco_fix_retry_wait_n]
[$retry_flop findITerm QN] connect $retry_n
[$retry_flop findITerm CLK] connect [[pin_of $decide_flop CLK] getNet]
set decide_valid [add_cell INVx1_ASAP7_75t_R eco_fix_decide_valid [list $decide_valid_n]]
set keep_retry [add_cell OR2x2_ASAP7_75t_R eco_fix_keep_retry [list $retry_n $decide_valid]]
set reset [add_cell INVx1_ASAP7_75t_R eco_fix_reset [list $not_reset]]
set retry_next [add_cell AOI21x1_ASAP7_75t_SL eco_fix_retry_next [list $decide_pass $keep_retry $reset]]
[$retry_flop findITerm D] connect $retry_next

set walk_wait [add_cell NAND2x1_ASAP7_75t_SL eco_fix_walk_wait [list $retry_n $not_held]]

# event_stall: D = old D | ~core_reset & walk_wait
set stall_flop [find_inst {u_probe_walk.event_stall$_SDFF_PP0_}]
set stall_next [[pin_of $stall_flop D] getNet]
set found [pins_from [next_state_gate $stall_flop] $reset_net]
if {[llength $found] != 2} {
    utl::error FLW 39 "eco fix: event_stall has [expr {[llength $found] / 2}] reset pins at its next-state gate"
}
lassign $found iterm inverted
if {$inverted} {
    set stall_reset [add_cell INVx1_ASAP7_75t_R eco_fix_stall_reset [list [$iterm getNet]]]
} else {
    set stall_reset [$iterm getNet]
}
set stall_pin [pin_of $stall_flop D]
$stall_pin disconnect
set stall_net [add_cell AO21x1_ASAP7_75t_SL eco_fix_stall [list $stall_reset $walk_wait $stall_next]]
$stall_pin connect $stall_net

set added {}
foreach inst [$block getInsts] {
    if {[string match eco_fix_* [$inst getName]] || $inst eq $retry_flop} {
        lappend added $inst
    }
}
utl::report "eco fix: [llength $added] cells added"

# placement
# Each new cell starts at the centre of the placed cells it connects (the
# drivers of its inputs and the loads of its output), nearest first, and only
# the new cells move in legalization.
proc centre_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set others [driver_of $net]
        } else {
            set others [$net getITerms]
        }
        foreach other $others {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell isPlaced]} {
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set waiting $added
while {[llength $waiting] > 0} {
    set next {}
    set placed {}
    foreach inst $waiting {
        set centre [centre_of $inst]
        if {$centre eq {}} {
            lappend next $inst
            continue
        }
        lappend placed $inst $centre
    }
    if {[llength $next] == [llength $waiting]} {
        utl::error FLW 40 "eco fix: [llength $next] new cells have no placed neighbour"
    }
    foreach {inst centre} $placed {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $next
}

set micron [$block getDbUnitsPerMicron]
# The legalizer keeps the sites that it saw taken, so the fill is removed
# before it runs. filler_placement names each fill cell by its row and site,
# so the fill away from the new cells comes back as it was.
remove_fillers

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

foreach inst $added {
    lassign [$inst getLocation] x y
    utl::report [format "eco fix: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# routing
# Only the nets whose pins changed are routed again. A trunk rule net near a
# changed net is routed with it, because the router holds the rule's spacing
# only against the nets that it routes.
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
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The supply nets lose the pins of the removed fill, but their wires are
# special and stay, so they are left out here, and their boxes with them,
# which would otherwise reach every net of the trunk rule.
set changed {}
set changed_boxes {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $kept $name] && [dict get $kept $name] eq [pin_places $net])} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
    set box [pin_box $net]
    if {$box ne {}} {
        lappend changed_boxes $box
    }
}
utl::report "eco fix: [llength $changed] nets routed again: [join $changed {, }]"
set reach [expr {10 * $micron}]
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
utl::report "eco fix: [llength $ruled] nets of the clock trunk rule routed again: [join $ruled {, }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_fix_route_drc.rpt -droute_end_iter 20 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_final.sdc
