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

# the sixteenth of the core that a point lies in, four columns by four rows
proc region_of {x y} {
    set column [expr {min(3, max(0, int(($x - $::core_x) * 4 / $::core_width)))}]
    set row [expr {min(3, max(0, int(($y - $::core_y) * 4 / $::core_height)))}]
    return [expr {4 * $row + $column}]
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

# clock gates by region
# A gate whose registers spread over several regions is cloned once for each,
# at the middle of that region's registers, so that no gated tree crosses the
# block. The clones share the clock, the enable and the test enable.
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend groups [region_of $x $y] $iterm
        }
    }
    set order [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {region loads} $groups {list $region [llength $loads]}]]]
    set first 1
    foreach {region count} $order {
        set loads [dict get $groups $region]
        lassign [centre_of $loads] x y
        if {$first} {
            $gate setLocation $x $y
            set first 0
            continue
        }
        set name "[$gate getName]_region$region"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_region$region"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        incr clones
    }
}
utl::report "cts: $clones clock gate clones"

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

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks [$clock_net getITerms]

# trunk from the clock pin at the middle of the south edge to the core centre
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set centre_x [expr {$::core_x + $::core_width / 2}]
set centre_y [expr {$::core_y + $::core_height / 2}]
set trunk [clock_net clock_trunk]
clock_buffer clock_trunk_south BUFx24_ASAP7_75t_L $pin_x [expr {$::core_y + $scale}] $clock_net $trunk
set htree [clock_net clock_htree]
clock_buffer clock_trunk_centre BUFx24_ASAP7_75t_L $centre_x $centre_y $trunk $htree

# two levels of H, each buffer driving the four ends of its H
set taps [dict create]
set trunk_nets [list $trunk $htree]
set branch 0
foreach quarter_x {-1 1} {
    foreach quarter_y {-1 1} {
        set node_x [expr {$centre_x + $quarter_x * $::core_width / 4}]
        set node_y [expr {$centre_y + $quarter_y * $::core_height / 4}]
        set branch_net [clock_net clock_branch_$branch]
        lappend trunk_nets $branch_net
        clock_buffer clock_branch_$branch BUFx16f_ASAP7_75t_L $node_x $node_y $htree $branch_net
        foreach eighth_x {-1 1} {
            foreach eighth_y {-1 1} {
                set tap_x [expr {$node_x + $eighth_x * $::core_width / 8}]
                set tap_y [expr {$node_y + $eighth_y * $::core_height / 8}]
                set tap [region_of $tap_x $tap_y]
                set tap_net [clock_net clock_tap_$tap]
                clock_buffer clock_tap_$tap BUFx16f_ASAP7_75t_L $tap_x $tap_y $branch_net $tap_net
                dict set taps $tap $tap_net
            }
        }
        incr branch
    }
}

# every sink moves to the tap of its region
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect [dict get $taps [region_of $x $y]]
}

# double width and spacing on the trunk and the H-tree
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# leaf trees below the taps, and below every clock gate and the test clock
# multiplexer that a tap drives, since the tree builder builds only the nets
# that it is given
set leaf_nets {}
dict for {tap net} $taps {
    lappend leaf_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp {^(SDFH|DFFH|DFFL|DFFASRHQN)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaf_nets [[$output getNet] getName]
            }
        }
    }
}
utl::report "cts: [dict size $taps] taps, [llength $leaf_nets] nets for the leaf trees"

# the tree builder takes the nets as one string of names
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $leaf_nets " "]]

global_connect
