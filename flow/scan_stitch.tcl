set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set columns [expr {int(sqrt($chain_count))}]
set rows [expr {$chain_count / $columns}]
if {$columns * $rows != $chain_count} {
    utl::error FLW 911 "SCAN_CHAINS must be a product of two near-equal numbers"
}

# placed scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 912 "only $flop_count scan flops for $chain_count chains"
}

# equal regions
# The flops are cut into columns of equal count by x, and each column into
# rows of equal count by y, so chain lengths differ by at most two.
set by_x [lsort -integer -index 1 $flops]
set regions {}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $flop_count / $columns}]
    set last [expr {($column + 1) * $flop_count / $columns - 1}]
    set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
    set size [llength $by_y]
    for {set row 0} {$row < $rows} {incr row} {
        lappend regions [lrange $by_y [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]]
    }
}

# serpentine order inside a region, in bands of 20 rows from south to north
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set chains {}
foreach region $regions {
    set bands [dict create]
    foreach flop $region {
        dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [dict keys $bands]] {
        set line [lsort -integer -index 1 [dict get $bands $key]]
        if {!$forward} {
            set line [lreverse $line]
        }
        foreach flop $line {
            lappend order [lindex $flop 0]
        }
        set forward [expr {!$forward}]
    }
    lappend chains $order
}

# a buffer beside a port's pin, inside the core
proc port_buffer {name port} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin [$port getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# stitching
set chain 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }

    # port buffer
    # The flow buffers the ports before placement, while the scan inputs are
    # still open, so each gets its buffer here, beside its pin.
    set buffer [port_buffer "scan_in_buffer_$chain" $scan_in]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # the tie cell that held scan_out low in the RTL is removed
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set driver [[lindex [$tied getITerms] 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tied
            }
        }
    }
    # The output buffer of the flow stays on the tie net, so the port gets
    # a buffer of its own as well.
    set buffer [port_buffer "scan_out_buffer_$chain" $scan_out]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
    [$buffer findITerm Y] connect $net
    $scan_out connect $net
    utl::report "scan: chain $chain has [llength $order] flops"
    incr chain
}
