set block [ord::get_db_block]

# the first net up the tree that is driven by a clock gate or a port
proc clock_source {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return gated
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return other
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

proc is_register {inst} {
    return [regexp {^(SDFH|DFFH|DFFL|DFFASRHQN)} [[$inst getMaster] getName]]
}

# a leaf net drives registers and nothing else but the tree builder's dummy
# loads, whose outputs are left open
proc only_registers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_register $inst]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}

# ungated leaf nets
set free_leaves [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $free_leaves [$net getName]]} {
        dict set free_leaves [$net getName] [expr {[clock_source $net] eq "port" && [only_registers $net]}]
    }
}

# registers on a macro's signal pins, through buffers and inverters
proc macro_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set front [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                if {$net eq "NULL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $macro} {
                        continue
                    }
                    if {[is_register $inst]} {
                        lappend found $inst
                    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                        foreach pin [$inst getITerms] {
                            if {[$pin getSigType] eq "SIGNAL" && $pin ne $other} {
                                lappend next [$pin getNet]
                            }
                        }
                    }
                }
            }
            set front $next
        }
    }
    return [lsort -unique $found]
}

# the ungated net that clocks a register, or else its clock gate
proc ungated_net {register} {
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[dict exists $::free_leaves [$net getName]] && [dict get $::free_leaves [$net getName]]} {
            return $net
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver findITerm CLK] getNet]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# macro clock pins onto leaf nets
# A macro takes the ungated net that clocks its own registers, or their clock
# gate, whose driver stands nearest to its clock pin. Its read-data registers
# sit behind clock gates, and a gated net would stop the macro clock.
set ::free_leaves $free_leaves
set macro_leaves [dict create]
foreach {macro_name pin} $::macro_clock_pins {
    set macro [$block findInst $macro_name]
    set iterm [$macro findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    foreach register [macro_registers $macro] {
        set net [ungated_net $register]
        if {$net ne ""} {
            lappend candidates $net
        }
    }
    if {[llength $candidates] == 0} {
        dict for {name free} $free_leaves {
            if {$free} {
                lappend candidates [$block findNet $name]
            }
        }
    }
    set best ""
    foreach net [lsort -unique $candidates] {
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen $net
        }
    }
    if {$best eq ""} {
        utl::error FLW 922 "no ungated clock net for $macro_name/$pin"
    }

    # Where the macro's registers are gated, the chosen net is the quadrant's,
    # which also drives clock gates, so the macro gets a leaf buffer of its own
    # beside its clock pins, driven from that net.
    if {[string match clock_quadrant_* [$chosen getName]]} {
        if {![dict exists $macro_leaves $macro_name]} {
            set name clock_macro_[dict size $macro_leaves]
            set leaf_net [clock_net $name]
            clock_buffer $name BUFx12f_ASAP7_75t_$::env(CLOCK_VT) $x $y $chosen $leaf_net
            dict set macro_leaves $macro_name $leaf_net
        }
        set chosen [dict get $macro_leaves $macro_name]
    }
    $iterm connect $chosen
    utl::report [format "cts: %s/%s on %s, %.1f um from its driver" $macro_name $pin [$chosen getName] \
        [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

# constraints with the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)

estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/cts_balance.tcl

# timing repair
# repair_design comes first, for the enables of the gate copies and the scan
# enable, whose nets now cross the block. It sees the scan enable only while
# that is free of case analysis.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design_helper

# Setup is repaired with scan shift off, as in the functional mode, and left
# out while CTS_SETUP_REPAIR is 0. On a placement that missed by more than
# the tree can give back, it ran for over 20 minutes without moving the
# worst path.
set_case_analysis 0 [get_ports scan_en]
if {$::env(CTS_SETUP_REPAIR)} {
    repair_timing_helper -setup
}

# Scan shift runs at a tenth of the core clock, but its hold checks are those
# of the core clock, so scan_en is left free for the hold repair to see the
# chains.
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold

# Hold in scan shift is repaired after this stage, in flow/shift_hold.tcl
# with the shift constraints alone.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
