set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x [$core xMin]
set ::core_y [$core yMin]
set ::core_width [$core dx]
set ::core_height [$core dy]

# macro clock pins
# The tree builder would give the 24 macro clock pins a tree of their own,
# clocked well ahead of the registers beside them. They are taken off the clock
# here and hung on the leaf nets of those registers once the tree is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            utl::error FLW 921 "[$inst getName]/$pin is not on the clock net clk"
        }
        lappend ::macro_clock_pins [$inst getName] $pin
        $iterm disconnect
    }
}
utl::report "cts: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off clk"

# clock wires are routed on M5 and above, whose resistance is a third of the
# platform's default estimate
set_wire_rc -clock -layer M5

# the cell of a grid of divisions by divisions over the core that a point
# lies in, numbered by rows from the south-west
proc region_of {x y {divisions 4}} {
    set column [expr {min($divisions - 1, max(0, int(($x - $::core_x) * $divisions / $::core_width)))}]
    set row [expr {min($divisions - 1, max(0, int(($y - $::core_y) * $divisions / $::core_height)))}]
    return [expr {$divisions * $row + $column}]
}

proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# halves of a group of pins, split across its longer side, until each holds
# at most limit pins
proc split_pins {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_pins [lrange $sorted $half end] $limit]]
}

# clock gates by region
# A gate's registers are split by quadrant of a tap and then into groups of at most
# CLOCK_GATE_FANOUT, and each group gets a copy of the gate at its middle, so
# that a gated leaf is one buffer and never crosses the block. The copies
# share the clock, the enable and the test enable. Gates take the threshold
# voltage of the rest of the tree.
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    $gate swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$gate getMaster] getName] _$::env(CLOCK_VT)]]
    set gated [[$gate findITerm GCLK] getNet]
    set regions [dict create]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend regions [region_of $x $y 8] $iterm
        }
    }
    set groups {}
    dict for {region loads} $regions {
        lappend groups {*}[split_pins $loads $::env(CLOCK_GATE_FANOUT)]
    }
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    lassign [centre_of [lindex $groups 0]] x y
    $gate setLocation $x $y
    foreach loads [lrange $groups 1 end] {
        lassign [centre_of $loads] x y
        incr clones
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$clones"]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$clones"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
    }
}
utl::report "cts: $clones clock gate copies"

# macro keep-outs, halos included
set halo [expr {round(1.0 * $scale)}]
set ::clock_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc keepout_at {x y} {
    foreach box $::clock_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}

# the nearest point that no macro covers, by the shortest way out of the
# macro that covers the given one
proc free_point {x y margin} {
    for {set step 0} {$step < 4} {incr step} {
        set box [keepout_at $x $y]
        if {$box eq ""} {
            return [list $x $y]
        }
        lassign $box x0 y0 x1 y1
        set best ""
        foreach {move_x move_y} [list [expr {$x0 - $margin}] $y [expr {$x1 + $margin}] $y \
                                     $x [expr {$y0 - $margin}] $x [expr {$y1 + $margin}]] {
            set distance [expr {abs($move_x - $x) + abs($move_y - $y)}]
            if {[keepout_at $move_x $move_y] eq "" && ($best eq "" || $distance < $best)} {
                set best $distance
                set point [list $move_x $move_y]
            }
        }
        if {$best eq ""} {
            utl::error FLW 923 "no free place for a clock buffer near $x $y"
        }
        lassign $point x y
    }
    return [list $x $y]
}

# trunk and H-tree buffers, placed at their points and legalized with the
# leaf trees
proc clock_buffer {name master_name x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign [free_point $x $y [$block getDbUnitsPerMicron]] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
}

# A net is named after its driver with a suffix, since Verilog gives nets and
# instances one name space.
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks [$clock_net getITerms]

# trunk from the clock pin at the middle of the south edge to the core centre
# A buffer at the pin takes the trunk wire, which left the port's driver with
# 92 ps of slew at the centre buffer.
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {$::core_y + 2 * $scale}]
set trunk_net [clock_net clock_pin]
clock_buffer clock_pin BUFx16f_ASAP7_75t_$::env(CLOCK_VT) $pin_x $pin_y $clock_net $trunk_net

set centre_x [expr {$::core_x + $::core_width / 2}]
set centre_y [expr {$::core_y + $::core_height / 2}]
set htree [clock_net clock_trunk]
clock_buffer clock_trunk BUFx24_ASAP7_75t_$::env(CLOCK_VT) $centre_x $centre_y $trunk_net $htree

# two levels of H, each buffer driving the four ends of its H
set taps [dict create]
set trunk_nets [list $clock_net $trunk_net $htree]
set branch 0
foreach quarter_x {-1 1} {
    foreach quarter_y {-1 1} {
        set node_x [expr {$centre_x + $quarter_x * $::core_width / 4}]
        set node_y [expr {$centre_y + $quarter_y * $::core_height / 4}]
        set branch_net [clock_net clock_branch_$branch]
        lappend trunk_nets $branch_net
        clock_buffer clock_branch_$branch BUFx16f_ASAP7_75t_$::env(CLOCK_VT) $node_x $node_y $htree $branch_net
        foreach eighth_x {-1 1} {
            foreach eighth_y {-1 1} {
                set tap_x [expr {$node_x + $eighth_x * $::core_width / 8}]
                set tap_y [expr {$node_y + $eighth_y * $::core_height / 8}]
                set tap [region_of $tap_x $tap_y]
                set tap_net [clock_net clock_tap_$tap]
                clock_buffer clock_tap_$tap BUFx16f_ASAP7_75t_$::env(CLOCK_VT) $tap_x $tap_y $branch_net $tap_net
                dict set taps $tap $tap_net
            }
        }
        incr branch
    }
}

# quadrants
# Each tap drives a small H of its own to four quadrant buffers, which take
# the clock gates and the free registers of their quadrant.
set quadrants [dict create]
dict for {tap tap_net} $taps {
    set tap_x [expr {$::core_x + ($tap % 4 + 0.5) * $::core_width / 4}]
    set tap_y [expr {$::core_y + ($tap / 4 + 0.5) * $::core_height / 4}]
    foreach sixteenth_x {-1 1} {
        foreach sixteenth_y {-1 1} {
            set quadrant_x [expr {$tap_x + $sixteenth_x * $::core_width / 16}]
            set quadrant_y [expr {$tap_y + $sixteenth_y * $::core_height / 16}]
            set quadrant [region_of $quadrant_x $quadrant_y 8]
            set quadrant_net [clock_net clock_quadrant_$quadrant]
            clock_buffer clock_quadrant_$quadrant BUFx16f_ASAP7_75t_$::env(CLOCK_VT) $quadrant_x $quadrant_y $tap_net $quadrant_net
            dict set quadrants $quadrant $quadrant_net
        }
    }
}

# every sink moves to the buffer of its quadrant
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect [dict get $quadrants [region_of $x $y 8]]
}

# triple width and spacing on the trunk and the H-tree
# M2 to M5 take rectangles only, and a wide wire's joints there stayed as 75
# violations that detailed routing never cleared (run 7), so the rule holds on
# M6 and M7 alone. The kit forbids short M6 and M7 pieces whose width is an
# even multiple of the minimum (M6.W.3, 11 markers at double width in run 13),
# so the width is three times the minimum. Beside a wire wider than 33 nm the
# kit asks 72 nm of spacing, so the rule's spacing is three times the minimum
# as well (21 spacing markers at twice the minimum in run 14).
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *3}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# free registers
# The registers of a quadrant that no gate drives are split into groups of at
# most CLOCK_GATE_FANOUT, each behind one leaf buffer at its middle, as the
# gated registers are. Behind one buffer for the quadrant, the tree builder
# gave them two or three levels more, and they arrived last (run 7).
proc is_register {inst} {
    return [regexp {^(SDFH|DFFH|DFFL|DFFASRHQN)} [[$inst getMaster] getName]]
}

proc group_buffer {name master input loads} {
    lassign [centre_of $loads] x y
    set net [clock_net $name]
    clock_buffer $name $master $x $y $input $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $net
}

set free_leaves 0
dict for {quadrant net} $quadrants {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            lappend registers $iterm
        }
    }
    if {[llength $registers] == 0} {
        continue
    }
    foreach group [split_pins $registers $::env(CLOCK_GATE_FANOUT)] {
        group_buffer clock_free_[incr free_leaves] BUFx12f_ASAP7_75t_$::env(CLOCK_VT) $net $group
    }
}

# gated leaves
# Each gate copy drives its registers through one leaf buffer of its own. A
# tree from the tree builder put a root and a leaf level there, which cost
# 25 ps of insertion and doubled the delay buffers that the balance needed.
set leaves 0
dict for {quadrant net} $quadrants {
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set gated [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach load [$gated getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        group_buffer clock_leaf_[incr leaves] BUFx12f_ASAP7_75t_$::env(CLOCK_VT) $gated $loads
    }
}

# crowded quadrants
# Where a quadrant holds many clock gates, as over the pin table, its buffer
# drove up to 62 loads at 150 ps of slew. Its loads are split by place into
# groups of at most QUADRANT_FANOUT, and each group after the first gets a
# buffer of its own at its middle, driven from the same tap.
set quadrant_nets [dict values $quadrants]
dict for {quadrant net} $quadrants {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $::env(QUADRANT_FANOUT)} {
        continue
    }
    set tap_net [[[$block findInst clock_quadrant_$quadrant] findITerm A] getNet]
    set copy 0
    foreach group [lrange [split_pins $loads $::env(QUADRANT_FANOUT)] 1 end] {
        set name clock_quadrant_${quadrant}_[incr copy]
        lappend quadrant_nets [group_buffer $name BUFx16f_ASAP7_75t_$::env(CLOCK_VT) $tap_net $group]
    }
}
utl::report "cts: [expr {[llength $quadrant_nets] - [dict size $quadrants]}] quadrant buffer copies"

# tree of the test clock multiplexer
# The register port's clock leaves the quadrant through the multiplexer, and
# the tree builder takes the register port's registers below it. The taps and
# quadrants are not given to it, since it would put two more levels ahead of
# the gates.
set leaf_nets {}
foreach net $quadrant_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [string match ICG* $master] || [string match BUF* $master]
            || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaf_nets [[$output getNet] getName]
            }
        }
    }
}
if {[llength $leaf_nets] == 0} {
    utl::error FLW 924 "no clock net below the test clock multiplexer"
}
utl::report "cts: [dict size $taps] taps, [dict size $quadrants] quadrants, $leaves gated leaves, $free_leaves free leaves, [llength $leaf_nets] nets for the tree builder"

# the tree builder takes the nets as one string of names
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $leaf_nets " "]]

global_connect
