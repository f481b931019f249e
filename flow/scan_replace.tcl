set db [ord::get_db]
set block [ord::get_db_block]

# flops kept out of the chains
set exclusions {}
set listing [open $::env(SCAN_EXCLUDE)]
foreach line [split [read $listing] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    regexp {^(\S+)} $line -> pattern
    lappend exclusions $pattern
}
close $listing

set scan_enable [[$block findBTerm scan_en] getNet]

# the flop that drives a net, through inverters and buffers
proc scan_driving_flop {net} {
    while {$net ne "NULL"} {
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
        if {[string match DFF* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(INV|BUF)x} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# listed flops, and the flop that a first listed stage drives, since that is
# the second stage of the same synchronizer and is named after its output
set listed {}
set unmatched $exclusions
set flops {}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    foreach pattern $exclusions {
        if {[string match $pattern [$inst getName]]} {
            dict set listed [$inst getName] 1
            set unmatched [lsearch -all -inline -not -exact $unmatched $pattern]
        }
    }
}
set firsts {}
foreach name [dict keys $listed] {
    set source [scan_driving_flop [[[$block findInst $name] findITerm D] getNet]]
    if {![dict exists $listed $source]} {
        dict set firsts $name 1
    }
}
foreach inst $flops {
    if {[dict exists $firsts [scan_driving_flop [[$inst findITerm D] getNet]]]} {
        dict set listed [$inst getName] 1
    }
}

# swap every other DFFHQN for the SDFH of the same drive and threshold voltage
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $listed $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "no scan twin for $master"
    }

    # dbInst swapMaster refuses a master with more pins, so the flop is
    # rebuilt under its own name with its nets
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# an exclusion that matches nothing is a stale name
if {[llength $unmatched]} {
    utl::error FLW 902 "nonscan patterns match no flop: $unmatched"
}

# flops with an asynchronous clear have no scan twin and stay as they are
set cleared {}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend cleared [$inst getName]
    }
}
utl::report "scan: $swapped flops swapped, [llength $kept] listed as non-scan, [llength $cleared] with asynchronous clear"
foreach name $kept {
    utl::report "scan: non-scan $name"
}
foreach name $cleared {
    utl::report "scan: asynchronous clear $name"
}
