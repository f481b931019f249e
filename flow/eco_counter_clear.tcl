source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}

# Release 1.1 clears a counter on a write to its word. Each counter flop's
# next state is forced to 0 by one pin that the core reset reaches through
# buffers and inverters alone (an AND input at ~core_reset, or an OR input at
# core_reset behind the inverter that drives D). That pin, or the buffer that
# feeds only such pins of one counter, moves to a new net that also carries
# the clear:
#   enable_k = ~(core_reset | clear_k), reset_k = core_reset | clear_k
#   clear_k = core_perform & access_write & (access_word == 3 + k)
#   core_perform = command_valid & request_synced & ~core_quiesce & ~|carry
# The second and third carries stay as they are: a write is performed only
# while every carry is 0, so their next state is 0 at a clear anyway.
# Every flop has only an inverted output, so each input is taken from the QN
# of its register.

proc slack_line {stage} {
    foreach corner $::env(CORNERS) {
        utl::report [format "eco counter clear %s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 11 "eco counter clear: no instance $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 12 "eco counter clear: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc qn_net {name} {
    set net [[pin_of [find_inst $name] QN] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 13 "eco counter clear: QN of $name drives no net"
    }
    return $net
}

# the output among a list of pins, or an empty string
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

proc output_of {inst} {
    return [output_among [$inst getITerms]]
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
global_route -start_incremental

# counter flops and their reset pins
set reset_net [qn_net {core_reset$_DFF_P_}]
set counters {sample lookup miss stall}
set reset_pins [dict create]
foreach counter $counters {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "u_register_port.u_${counter}_counter.*" [$inst getName]] \
                && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != 35} {
        utl::error FLW 14 "eco counter clear: $counter counter has [llength $flops] flops, not 35"
    }
    foreach flop $flops {
        # from D through buffers to the gate that computes the next state
        set gate [[driver_of [[pin_of $flop D] getNet]] getInst]
        while {[is_buffer $gate]} {
            set gate [[driver_of [[input_of $gate] getNet]] getInst]
        }
        if {[string match INV* [[$gate getMaster] getName]]} {
            set gate [[driver_of [[input_of $gate] getNet]] getInst]
        }
        set found {}
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [trace_source [$iterm getNet]] source inverted
            if {$source eq $reset_net} {
                lappend found $iterm $inverted
            }
        }
        if {[llength $found] != 2} {
            utl::error FLW 15 "eco counter clear: [$flop getName] has [expr {[llength $found] / 2}] reset pins at [$gate getName]"
        }
        lassign $found iterm inverted
        if {[string first {carry\[1\]} [$flop getName]] < 0 && [string first {carry\[2\]} [$flop getName]] < 0} {
            dict set reset_pins $iterm [list $counter [expr {$inverted % 2}]]
        }
    }
}
utl::report "eco counter clear: [dict size $reset_pins] reset pins on the counters' flops"

# each reset pin is moved, or the highest buffer whose loads are all reset
# pins of one counter and one polarity
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc class_of {net} {
    global reset_pins
    set classes {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[dict exists $reset_pins $iterm]} {
            set class [dict get $reset_pins $iterm]
        } elseif {[is_buffer $inst]} {
            set class [class_of [[output_of $inst] getNet]]
        } else {
            return mixed
        }
        if {$class eq "mixed"} {
            return mixed
        }
        if {$class ni $classes} {
            lappend classes $class
        }
    }
    if {[llength $classes] != 1} {
        return mixed
    }
    return [lindex $classes 0]
}

set moves [dict create]
dict for {iterm class} $reset_pins {
    set pin $iterm
    while 1 {
        set driver [driver_of [$pin getNet]]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
        }
        set above [input_of [$driver getInst]]
        if {[class_of [$driver getNet]] ne $class} {
            break
        }
        set pin $above
    }
    dict set moves $pin $class
}
utl::report "eco counter clear: [dict size $moves] pins to move"

# new logic
proc add_cell {master name inputs} {
    global block
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        utl::error FLW 16 "eco counter clear: no cell $master"
    }
    set inst [odb::dbInst_create $block $lib_master eco_clear_$name]
    set pins [lmap term [$lib_master getMTerms] {expr {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" ? [$term getName] : [continue]}}]
    if {[llength $pins] != [llength $inputs]} {
        utl::error FLW 17 "eco counter clear: $master has [llength $pins] inputs, [llength $inputs] given"
    }
    foreach pin [lsort $pins] net $inputs {
        [$inst findITerm $pin] connect $net
    }
    set out [odb::dbNet_create $block eco_clear_${name}_net]
    foreach term [$lib_master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
            [$inst findITerm [$term getName]] connect $out
        }
    }
    return $out
}

set carry_qn {}
foreach counter $counters {
    foreach bit {0 1 2} {
        lappend carry_qn [qn_net "u_register_port.u_${counter}_counter.carry\\\[$bit\\\]\$_SDFF_PP0_"]
    }
}
set word_qn {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
    lappend word_qn [qn_net "u_register_port.access_word\\\[$bit\\\]\$_DFFE_PP_"]
}
set command_valid_n [qn_net {u_register_port.command_valid$_SDFFE_PP0P_}]
set request_synced_n [qn_net {u_register_port.u_request_sync.sync_out$_DFF_P_}]
set access_write_n [qn_net {u_register_port.access_write$_DFFE_PP_}]
set quiesce_held_n [qn_net {quiesce_held$_DFF_P_}]
set reset_request [qn_net {u_core_reset_sync.sync_stage2$_DFF_P_}]

set idle1 [add_cell AND4x1_ASAP7_75t_R idle1 [lrange $carry_qn 0 3]]
set idle2 [add_cell AND4x1_ASAP7_75t_R idle2 [lrange $carry_qn 4 7]]
set idle3 [add_cell AND4x1_ASAP7_75t_R idle3 [lrange $carry_qn 8 11]]
set upper1 [add_cell AND4x1_ASAP7_75t_R upper1 [lrange $word_qn 3 6]]
set upper2 [add_cell AND4x1_ASAP7_75t_R upper2 [lrange $word_qn 7 10]]
set upper3 [add_cell AND3x1_ASAP7_75t_R upper3 [lrange $word_qn 11 13]]
set held [add_cell OR4x1_ASAP7_75t_R held [list $command_valid_n $request_synced_n $reset_request $access_write_n]]
set free [add_cell INVx1_ASAP7_75t_R free [list $held]]
set ready1 [add_cell AND4x1_ASAP7_75t_R ready1 [list $quiesce_held_n $idle1 $idle2 $idle3]]
set ready2 [add_cell AND3x1_ASAP7_75t_R ready2 [list $upper1 $upper2 $upper3]]
set write [add_cell AND3x1_ASAP7_75t_R write [list $free $ready1 $ready2]]
set word [dict create]
foreach bit {0 1 2} {
    dict set word $bit 0 [lindex $word_qn $bit]
    dict set word $bit 1 [add_cell INVx1_ASAP7_75t_R word$bit [list [lindex $word_qn $bit]]]
}
set core_reset [add_cell INVx1_ASAP7_75t_R core_reset [list $reset_net]]
set targets [dict create]
foreach counter $counters address {3 4 5 6} {
    set literals [lmap bit {0 1 2} {dict get $word $bit [expr {($address >> $bit) & 1}]}]
    set clear [add_cell AND4x1_ASAP7_75t_R ${counter}_clear [list $write {*}$literals]]
    dict set targets [list $counter 0] [add_cell NOR2x2_ASAP7_75t_R ${counter}_enable [list $core_reset $clear]]
    dict set targets [list $counter 1] [add_cell OR2x2_ASAP7_75t_R ${counter}_reset [list $core_reset $clear]]
}

# pins move to the new nets
set left {}
dict for {pin class} $moves {
    set net [$pin getNet]
    if {$net ni $left} {
        lappend left $net
    }
    $pin connect [dict get $targets $class]
}
foreach target [dict values $targets] {
    if {[llength [loads_of $target]] == 0} {
        set inst [[driver_of $target] getInst]
        utl::report "eco counter clear: [$inst getName] has no load and is not added"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $target
    }
}
set added {}
foreach inst [$block getInsts] {
    if {[string match eco_clear_* [$inst getName]]} {
        lappend added $inst
    }
}
utl::report "eco counter clear: [llength $added] cells added"
foreach net $left {
    if {[llength [loads_of $net]] == 0} {
        utl::error FLW 19 "eco counter clear: net [$net getName] lost every load"
    }
}

# placement
# Each new cell starts at the centre of the cells it connects, nearest first,
# and only the new cells move in legalization.
proc centre_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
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
    foreach inst $waiting {
        set centre [centre_of $inst]
        if {$centre eq {}} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $waiting]} {
        utl::error FLW 18 "eco counter clear: [llength $next] new cells have no placed neighbour"
    }
    set waiting $next
}

set micron [$block getDbUnitsPerMicron]
# The fill cells give way to the new cells, and are placed again once the
# wires are routed. The legalizer keeps the sites that it saw taken, so the
# fill is removed before it runs. filler_placement names each fill cell by
# its row and site, so the fill away from the new cells comes back as it was.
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
    utl::report [format "eco counter clear: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# routing
# Only the nets whose pins changed are routed again, and every other wire
# stays. A trunk rule net near a changed net is routed with it, as in the
# third ECO round of the base, because the router holds the rule's spacing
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

set changed {}
set changed_boxes {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $kept $name] && [dict get $kept $name] eq [pin_places $net]} {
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
# A kept net that the router rips up in a repair iteration needs an access
# point of each of its pins inside the worker that holds the pin. The SI pin
# of u_tag_lookup.g_bank[2].plru[31][0] (SDFHx1, flipped, at 48.438 18.090
# um) has an M2 shape from x 48.905 to 49.028 um, which crosses the gcell
# line at 49.020 um (86 x 570 nm) by 8 nm, and its one via access point at x
# 48.951 um. In the third iteration, whose worker grid has an edge on that
# line, the worker east of it held the pin's sliver and the net's other pins
# but not the access point, and the router stopped with DRT-1231 when a
# marker next to the new cells made it rip up that net. Its wire is
# destroyed here, so that it is routed from its guide in the first
# iteration, whose workers do not cut the pin.
foreach name {_011604_} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 20 "eco counter clear: no net $name"
    }
    if {[lsearch -exact $changed $name] < 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
        lappend changed_boxes [pin_box $net]
    }
}
utl::report "eco counter clear: [llength $changed] nets routed again: [join $changed {, }]"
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
utl::report "eco counter clear: [llength $ruled] nets of the clock trunk rule routed again: [join $ruled {, }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_counter_clear.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_counter_clear_route_drc.rpt -droute_end_iter 20 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_final.sdc
