# clock arrival balance
# Gated registers, free registers, macro clock pins and the register port sit
# at different depths below the quadrants, so every leaf that arrives early is
# delayed by buffers in front of it until it reaches the late side of the
# leaves. Arrivals are those of the slow corner with placement parasitics.
set block [ord::get_db_block]

proc pin_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        return ""
    }
    return $time
}

# the input pin of the cell that drives a net
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach name {A CLK} {
                set input [$inst findITerm $name]
                if {$input ne "NULL"} {
                    return $input
                }
            }
        }
    }
    return ""
}

# a net that drives only registers, macros and the tree builder's dummy
# loads, so that delay in front of its driver moves nothing else
proc sinks_only {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dummy_load $inst]
            || [regexp {^(SDFH|DFFH|DFFL|DFFASRHQN)} [[$inst getMaster] getName]]} {
            continue
        }
        return 0
    }
    return 1
}

# a cell whose output drives nothing
proc dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# a chain of delay buffers in front of a pin, placed at the pin and legalized
# later with the rest
proc delay_pin {iterm count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
    lassign [$iterm getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::clock_delay_index]
        set inst [odb::dbInst_create $block $master clock_delay_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_delay_net_$index]
        $net setSigType CLOCK
        [$inst findITerm A] connect [$iterm getNet]
        [$inst findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
    }
}
set ::clock_delay_index 0

# leaves
# A leaf is the net on a register's or a macro's clock pin. Each leaf gets the
# latest arrival of its pins and the pin in front of which delay goes, which
# is left empty where the net also drives clock buffers.
proc leaf_groups {} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set time [pin_arrival $pin]
        if {$time eq ""} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set key [get_full_name $net]
        if {![dict exists $groups $key]} {
            set load ""
            set db_net [sta::sta_to_db_net $net]
            if {[sinks_only $db_net]} {
                set load [driver_input $db_net]
            }
            dict set groups $key [list $time $load]
        } elseif {[lindex [dict get $groups $key] 0] < $time} {
            dict set groups $key [lreplace [dict get $groups $key] 0 0 $time]
        }
    }
    return $groups
}

# leaf target
proc leaf_target {groups} {
    set times [lsort -real [lmap {key group} $groups {lindex $group 0}]]
    return [lindex $times [expr {int(0.95 * ([llength $times] - 1))}]]
}

# test clock multiplexer
# In shift the register port's flops take the core clock through the test
# input. Fed from a quadrant like the other sinks, they were clocked 100 ps
# after the core's flops in shift, which set the scan-shift hold misses of
# run 14. The test input therefore takes the trunk at the clock pin and is
# delayed until the register port's flops reach the leaves' target. The
# functional input is then delayed to the same arrival, so that the register
# port keeps one arrival in both modes.
set step $::env(CLOCK_DELAY_STEP)
set target [leaf_target [leaf_groups]]
set trunk_start [$block findNet clock_pin_net]
set register_arrival ""
foreach pin [all_registers -clock_pins -clock [get_clocks reg_clk]] {
    set time [pin_arrival $pin]
    if {$time ne "" && ($register_arrival eq "" || $time > $register_arrival)} {
        set register_arrival $time
    }
}
set register_clock [[$block findBTerm reg_clk] getNet]
foreach iterm [$register_clock getITerms] {
    set mux [$iterm getInst]
    set functional [get_pins "[$mux getName]/[[$iterm getMTerm] getName]"]
    set test_iterm ""
    foreach input [$mux getITerms] {
        if {[$input isInputSignal] && $input ne $iterm} {
            set pin [get_pins "[$mux getName]/[[$input getMTerm] getName]"]
            if {[pin_arrival $pin] ne ""} {
                set test_iterm $input
                set test $pin
            }
        }
    }
    if {$test_iterm eq "" || $register_arrival eq ""} {
        utl::error FLW 925 "no test input or no register port flop found on the test clock multiplexer"
    }
    set depth [expr {$register_arrival - [pin_arrival $functional]}]
    $test_iterm disconnect
    $test_iterm connect $trunk_start
    estimate_parasitics -placement
    set count [expr {int(floor(($target - $depth - [pin_arrival $test]) / $step))}]
    delay_pin $test_iterm $count
    utl::report [format "cts: test input of the multiplexer on the trunk, %d delay buffers, register port %.1f ps below it, target %.1f ps" \
        $count $depth $target]
    estimate_parasitics -placement
    set count [expr {int(floor(([pin_arrival $test] - [pin_arrival $functional]) / $step))}]
    delay_pin $iterm $count
    utl::report "cts: $count delay buffers ahead of [get_full_name $functional]"
}
estimate_parasitics -placement

# The first round fills most of each gap, and the later ones add a buffer
# where a gap of more than half a step is left, since the last buffer of a
# chain also drives the wire to its pin.
set groups [leaf_groups]
set target [leaf_target $groups]
set inserted 0
for {set round 0} {$round < 4} {incr round} {
    dict for {key group} $groups {
        lassign $group time load
        set gap [expr {$target - $time}]
        if {$round == 0} {
            set count [expr {int(floor($gap / $step)) - 1}]
        } else {
            set count [expr {$gap > $step / 2 ? 1 : 0}]
        }
        if {$count <= 0 || $load eq ""} {
            continue
        }
        delay_pin $load $count
        incr inserted $count
    }
    estimate_parasitics -placement
    set groups [leaf_groups]
    utl::report [format "cts: balance round %d, target %.1f ps, %d delay buffers" $round $target $inserted]
}
