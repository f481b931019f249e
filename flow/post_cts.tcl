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

# a leaf net drives registers and nothing else
proc only_registers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
            return 0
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

# macro clock pins onto leaf nets
# Each macro takes the ungated leaf net whose buffer stands nearest to its
# clock pin. Its read-data registers sit behind clock gates, and a gated net
# would stop the macro clock.
set leaf_drivers {}
dict for {name free} $free_leaves {
    if {!$free} {
        continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaf_drivers $iterm
        }
    }
}
foreach {macro_name pin} $::macro_clock_pins {
    set iterm [[$block findInst $macro_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach driver $leaf_drivers {
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set net [$driver getNet]
        }
    }
    if {$best eq ""} {
        utl::error FLW 922 "no ungated leaf net for $macro_name/$pin"
    }
    $iterm connect $net
    utl::report [format "cts: %s/%s on %s, %.1f um from its buffer" $macro_name $pin [$net getName] \
        [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

# constraints with the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)

# Scan shift runs at a tenth of the core clock, but its hold checks are those
# of the core clock, so scan_en is left free to let the repair see the chains.
unset_case_analysis [get_ports scan_en]

# timing repair
# Setup repair works on the worst endpoint alone (TNS_END_PERCENT), because a
# path that misses by more than the tree can give back is a matter for the
# RTL, and each endpoint costs seconds here.
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
