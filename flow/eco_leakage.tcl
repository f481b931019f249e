# Release 1.2: leakage recovery by threshold exchange on release 1.1's
# routed database. A cell takes the same cell of a higher threshold voltage
# (SLVT to RVT or LVT, LVT to RVT), which the kit draws with the same size
# and pins, so no cell moves and no wire changes. The plan, its order and its
# floors are in the specification (Leakage recovery section).
#
# Three sessions, each with one mode's constraints loaded, since a session
# holds one mode:
#   LEAKAGE_STEP=func   exchanges cells, judged in the functional mode at
#                       SS, TT and FF, and writes the list of exchanges
#   LEAKAGE_STEP=shift  applies that list, judges scan shift, takes back
#                       the exchanges on any path that misses, and writes
#                       the final list
#   LEAKAGE_STEP=final  applies the final list, judges the functional mode
#                       again, fails on any miss, and writes the database
# Each session starts from the unchanged database and its parasitics, and
# reads its mode's constraints again once the parasitics are in, since the
# port budgets refer to the mean clock arrival (see flow/shift_hold_final.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
# the flow may source this script inside a procedure: the names that the
# procedures below share are global
global db block mode slow setup_floor hold_ceiling slew_bound hold_floor flavour_leakage
set step $::env(LEAKAGE_STEP)
if {$step ni {func shift final}} {
    utl::error FLW 31 "eco leakage: unknown LEAKAGE_STEP $step"
}
set mode [expr {$step eq "shift" ? "shift" : "func"}]
set sdc $::env(RESULTS_DIR)/leakage_$mode.sdc
file copy -force $::env(LEAKAGE_SDC_$mode) $sdc
# the constraints propagate the clocks once the tree is built, and the port
# budgets refer to the propagated arrivals
set ::clock_tree_built 1
load_design $::env(ECO_INPUT) [file tail $sdc]
set db [ord::get_db]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# floors
# Setup at SS stays at or above the floor in each mode: the 10 ps that the
# release keeps plus 1 ps between this session's timer and sign-off's.
# Hold at each corner stays at or above the lower of its worst slack before
# the change and HOLD_CEILING. A net driven by an exchanged cell keeps its
# slew within SLEW_BOUND (90% of the kit's 320 ps), as the ECO rounds did.
set setup_floor 11.0
set hold_ceiling 5.0
set slew_bound 288.0
set slow [lindex $::env(CORNERS) 0]

proc report_slacks {label} {
    foreach corner $::env(CORNERS) {
        utl::report [format "eco leakage %s %s %s: setup %.2f ps, hold %.2f ps" $::mode $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    utl::report [format "eco leakage %s %s: %d slew and %d capacitance violations" $::mode $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_slacks before
set hold_floor {}
foreach corner $::env(CORNERS) {
    dict set hold_floor $corner [expr {min([sta::worst_slack -min -corner $corner], $hold_ceiling)}]
}
set setup_floor [expr {min($setup_floor, [sta::worst_slack -max -corner $slow])}]
utl::report [format "eco leakage %s floors: setup %.2f ps at %s, hold %s" $mode $setup_floor $slow $hold_floor]
set slew_violations_before [sta::max_slew_violation_count]
set cap_violations_before [sta::max_capacitance_violation_count]

# flavours
# Leakage of each flavour per unit of area, from BUFx2 in the kit's Liberty
# at SS and 100 C (RVT 1.5, LVT 11, SLVT 71 nW): the order of the exchanges
# follows the estimated saving, area times the difference.
set flavour_leakage {R 1.5 L 11.0 SL 71.0}

proc flavour_of {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

proc twin {master flavour} {
    lassign [flavour_of [$master getName]] base
    return [$::db findMaster ${base}_ASAP7_75t_$flavour]
}

proc saving {master_name flavour} {
    set master [$::db findMaster $master_name]
    lassign [flavour_of $master_name] base from
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    return [expr {$area * ([dict get $::flavour_leakage $from] - [dict get $::flavour_leakage $flavour])}]
}

proc find_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 42 "eco leakage: the timer has no pin $name"
    }
    return $pin
}

# the clock network: every cell that a clock port reaches through cells
# other than registers and macros: the tree's buffers and inverters, the
# clock gates, the test clock multiplexer, and the delay cells at the clock
# pins. Registers and macros are its sinks and end the walk.
proc clock_network {} {
    set insts {}
    set seen {}
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$::block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} {
                utl::error FLW 32 "eco leakage: clock source [get_full_name $source] is not a port"
            }
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
                continue
            }
            dict set insts [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $insts
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            lappend pins [find_pin $iterm]
        }
    }
    return $pins
}

# the worst setup slack of any path through a cell, its registers' own
# checks included
proc slack_through {inst} {
    set worst 1e30
    foreach pin [signal_pins $inst] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc exchange {name flavour} {
    set inst [$::block findInst $name]
    set master [twin [$inst getMaster] $flavour]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        utl::error FLW 33 "eco leakage: $name cannot take flavour $flavour"
    }
}

# exchanges as lines "instance from to", read and written
proc read_exchanges {path} {
    set exchanges {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        # names hold brackets and backslashes, so the line is split as text
        if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name from to]} {
            utl::error FLW 34 "eco leakage: unread line in $path: $line"
        }
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 35 "eco leakage: no instance $name in $path"
        }
        if {[[$inst getMaster] getName] ne $from} {
            utl::error FLW 36 "eco leakage: $name is [[$inst getMaster] getName], not $from"
        }
        dict set exchanges $name [list $from $to]
    }
    close $handle
    return $exchanges
}

proc write_exchanges {path exchanges} {
    set handle [open $path w]
    foreach name [lsort [dict keys $exchanges]] {
        puts $handle "$name [dict get $exchanges $name]"
    }
    close $handle
}

proc apply_exchanges {exchanges} {
    dict for {name pair} $exchanges {
        lassign $pair from to
        set inst [$::block findInst $name]
        if {![$inst swapMaster [$::db findMaster $to]]} {
            utl::error FLW 37 "eco leakage: $name cannot take $to"
        }
    }
}

proc take_back {names exchanges} {
    foreach name $names {
        lassign [dict get $exchanges $name] from to
        [$::block findInst $name] swapMaster [$::db findMaster $from]
        dict unset exchanges $name
    }
    return $exchanges
}

# instances on a timing path
proc path_insts {path} {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        lappend names [[[sta::sta_to_db_pin $pin] getInst] getName]
    }
    return [lsort -unique $names]
}

# the paths that miss a floor, as lists of their instances
proc missing_paths {} {
    set found {}
    foreach path [find_timing_paths -path_delay max -corner $::slow -slack_max [expr {$::setup_floor - 1e-3}] \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend found [path_insts $path]
    }
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -corner $corner \
                          -slack_max [expr {[dict get $::hold_floor $corner] - 1e-3}] \
                          -group_path_count 100000 -endpoint_path_count 1] {
            lappend found [path_insts $path]
        }
    }
    return $found
}

# the cells that load the nets that a path's cells drive
proc side_loads {names} {
    set found {}
    foreach name $names {
        foreach iterm [[$::block findInst $name] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                lappend found [[$load getInst] getName]
            }
        }
    }
    return [lsort -unique $found]
}

# the cells ahead of a path's cells, to a depth of levels
proc fan_in {names levels} {
    set found {}
    set front $names
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach name $front {
            foreach iterm [[$::block findInst $name] getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        set source [[$driver getInst] getName]
                        if {![dict exists $found $source]} {
                            dict set found $source 1
                            lappend next $source
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

# the cells on the clock nets of a path's registers
proc clock_siblings {names} {
    set found {}
    foreach name $names {
        foreach iterm [[$::block findInst $name] getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                foreach sibling [[$iterm getNet] getITerms] {
                    lappend found [[$sibling getInst] getName]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# nets of exchanged cells whose slew passes the bound, as their drivers
proc slew_misses {names} {
    set found {}
    foreach name $names {
        set inst [$::block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set pin [find_pin $load]
                if {[get_property $pin slew_max] > $::slew_bound} {
                    lappend found $name
                    break
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Take back exchanges until nothing misses. On a path that misses, the half
# of the exchanges of this round with the smaller saving goes back (at least
# one), and the path is timed again; an exchange whose net passes the slew
# bound goes back at once.
proc settle {exchanges round} {
    set pass 0
    while {1} {
        incr pass
        set back {}
        foreach name [slew_misses [dict keys $round]] {
            dict set back $name 1
        }
        foreach names [missing_paths] {
            set mine {}
            foreach name $names {
                if {[dict exists $round $name]} {
                    lappend mine [list $name [dict get $round $name]]
                }
            }
            if {![llength $mine]} {
                # A path can also miss with no exchange of the round on it: a
                # cell of a higher threshold has less input capacitance, so a
                # cell beside the path can speed up its driver; a slower
                # cell ahead of a side input of the path's cells makes their
                # output slew worse; and a register on the clock net of one of
                # the path's registers moves their clock arrival. Those
                # exchanges of the round go back, and failing them, the
                # whole round, which returns the timing to the last round's.
                foreach name [concat [side_loads $names] [clock_siblings $names] [fan_in $names 3]] {
                    if {[dict exists $round $name]} {
                        dict set back $name 1
                        lappend mine $name
                    }
                }
                if {![llength $mine]} {
                    utl::report "eco leakage $::mode: no exchange of the round on or near a missing path; the round goes back"
                    foreach name [dict keys $round] {
                        dict set back $name 1
                    }
                }
                continue
            }
            set mine [lsort -real -index 1 $mine]
            set count [expr {max(1, [llength $mine] / 2)}]
            foreach item [lrange $mine 0 [expr {$count - 1}]] {
                dict set back [lindex $item 0] 1
            }
        }
        if {![dict size $back]} {
            return $exchanges
        }
        set exchanges [take_back [dict keys $back] $exchanges]
        foreach name [dict keys $back] {
            dict unset round $name
        }
        utl::report "eco leakage $::mode: pass $pass takes back [dict size $back], [dict size $round] of the round stay"
    }
}

set list_func $::env(RESULTS_DIR)/leakage_func.txt
set list_final $::env(RESULTS_DIR)/leakage_exchanges.txt

if {$step eq "func"} {
    # candidates, found by query: every logic cell or register of a flavour
    # with a higher one, outside the clock network, not dont_touch; taps,
    # fill and macros stay
    set clock_insts [clock_network]
    utl::report "eco leakage: [dict size $clock_insts] cells in the clock network are left as they are"
    set candidates {}
    set left_out 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set parts [flavour_of [$master getName]]
        if {![llength $parts] || [lindex $parts 1] eq "R" || [$master getType] ne "CORE"
            || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        if {[dict exists $clock_insts [$inst getName]] || [$inst isDoNotTouch]} {
            incr left_out
            continue
        }
        if {[twin $master R] eq "NULL"} {
            utl::error FLW 39 "eco leakage: [$master getName] has no RVT twin"
        }
        lappend candidates [$inst getName]
    }
    utl::report "eco leakage: [llength $candidates] candidates, $left_out cells left out"

    # rounds: first every candidate towards RVT, then the SLVT cells that
    # stay towards LVT. A round takes the cells whose worst path has at
    # least its margin above the floor, the margins falling round by round.
    set exchanges {}
    set round_number 0
    foreach {target margins} {R {150 60 25 10 4 0} L {25 8 0}} {
        foreach margin $margins {
            incr round_number
            set round {}
            foreach name $candidates {
                set inst [$block findInst $name]
                lassign [flavour_of [[$inst getMaster] getName]] base flavour
                if {$flavour eq "R" || ($target eq "L" && $flavour ne "SL")} {
                    continue
                }
                if {[slack_through $inst] < $setup_floor + $margin} {
                    continue
                }
                dict set round $name [saving [[$inst getMaster] getName] $target]
            }
            dict for {name saving} $round {
                set inst [$block findInst $name]
                set from [[$inst getMaster] getName]
                exchange $name $target
                if {[dict exists $exchanges $name]} {
                    set from [lindex [dict get $exchanges $name] 0]
                }
                dict set exchanges $name [list $from [[$inst getMaster] getName]]
            }
            set tried [dict size $round]
            set exchanges [settle $exchanges $round]
            # a cell taken back from LVT to SLVT keeps no entry
            dict for {name pair} $exchanges {
                if {[lindex $pair 0] eq [lindex $pair 1]} {
                    dict unset exchanges $name
                }
            }
            utl::report [format "eco leakage round %d (%s, margin %d ps): %d tried, %d exchanges in all; setup %.2f ps" \
                $round_number $target $margin $tried [dict size $exchanges] [sta::worst_slack -max -corner $slow]]
        }
    }
    write_exchanges $list_func $exchanges
} else {
    set exchanges [read_exchanges [expr {$step eq "shift" ? $list_func : $list_final}]]
    apply_exchanges $exchanges
    if {$step eq "shift"} {
        set round {}
        dict for {name pair} $exchanges {
            lassign $pair from to
            lassign [flavour_of $to] base flavour
            dict set round $name [saving $from $flavour]
        }
        set exchanges [settle $exchanges $round]
        write_exchanges $list_final $exchanges
    }
}

report_slacks after
if {[sta::max_slew_violation_count] > $slew_violations_before
    || [sta::max_capacitance_violation_count] > $cap_violations_before} {
    utl::error FLW 40 "eco leakage $mode: slew or capacitance violations rose"
}
utl::report "eco leakage $mode: [dict size $exchanges] cells exchanged"

if {$step eq "final"} {
    set misses [missing_paths]
    if {[llength $misses]} {
        utl::error FLW 41 "eco leakage: [llength $misses] paths miss a floor in the functional mode after scan shift's take-backs"
    }
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(RESULTS_DIR)/6_routed.sdc $::env(RESULTS_DIR)/6_final.sdc
}
