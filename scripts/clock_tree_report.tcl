proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL clock_tree: $message"
    exit 1
}

proc statistics {values} {
    if {[llength $values] == 0} {
        return [list 0 - - -]
    }
    set sum [tcl::mathop::+ {*}$values]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set db_file [setting CLOCK_DB ""]
set spef_file [setting CLOCK_SPEF ""]
set sdc_file [setting CLOCK_SDC constraints/func.sdc]
set corner [setting CLOCK_CORNER slow]
set clock_name [setting CLOCK_NAME clk]
set expected_macro_pins [setting CLOCK_MACRO_PINS 24]
set table_file [setting CLOCK_TABLE ""]

set insertion_limit 350.0
set skew_limit 80.0
set adjacent_gates 3

# internal clock latency of each macro shape, in ps
set macro_latency [dict create fakeram_256x128 0.0 fakeram_32x46 0.0 fakeregfile_128x64 0.0]

# the specification's table of macro clock latency must give the same values
set spec_file [setting CLOCK_SPEC doc/specification.rst]
if {![file exists $spec_file]} {
    fail "no specification at '$spec_file'"
}
set spec [open $spec_file]
set spec_text [read $spec]
close $spec
dict for {macro latency} $macro_latency {
    set pattern [string cat {``} $macro {``[ ]+([0-9.]+) ps}]
    if {![regexp $pattern $spec_text -> stated]} {
        fail "$spec_file states no internal clock latency for $macro"
    }
    if {$stated != $latency} {
        fail "$spec_file states $stated ps of internal clock latency for $macro, this script $latency ps"
    }
}

foreach {kind path} [list database $db_file parasitics $spef_file constraints $sdc_file] {
    if {$path eq "" || ![file exists $path]} {
        fail "no $kind file at '$path'"
    }
}
if {![dict exists {slow SS fast FF typical TT} $corner]} {
    fail "corner '$corner' is not slow, fast or typical"
}
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

# layout
set kit $::env(FLOW_HOME)/platforms/asap7
if {[file extension $db_file] eq ".def"} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro [dict keys $macro_latency] {
        read_lef $kit/lef/$macro.lef
    }
    read_def $db_file
} else {
    read_db $db_file
}

# libraries
# the kit's SIMPLE libraries warn of timing groups on output pins, which are not used
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach lib {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib SIMPLE_@_nldm_211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list @ ${vt}_$kit_corner] $lib]
    }
}
foreach macro [dict keys $macro_latency] {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# constraints, then parasitics
# the SDC sets port loads after the first timing update, and a load set after
# read_spef is timed wrongly, so the SPEF is read last
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} {
    fail "$spef_file: $message"
}

# every driven net with a load must have parasitics from this layout
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set loaded [expr {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1}]
    } else {
        # a port, whose net carries its name, since get_nets takes no port
        set net [get_nets -quiet $pin_name]
        set loaded [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
    }
    if {$loaded} {
        incr unannotated
    }
}
if {$unannotated > 0} {
    fail "$unannotated loaded nets have no parasitics in $spef_file"
}

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    fail "$sdc_file defines no clock $clock_name"
}

# macro clock pins
set block_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr block_count
    }
}
set macro_pins {}
set macro_count 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set liberty [get_property $cell liberty_cell]
    if {$liberty eq "NULL" || ![get_property $liberty is_memory]} {
        continue
    }
    incr macro_count
    if {![dict exists $macro_latency $master]} {
        fail "[get_full_name $cell] ($master) has no stated internal clock latency"
    }
    set clock_ports {}
    foreach lib_pin [get_lib_pins -of_objects $liberty] {
        if {[get_property $lib_pin is_clock]} {
            lappend clock_ports [get_name $lib_pin]
        }
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in $clock_ports} {
            lappend macro_pins $pin
        }
    }
}
if {$macro_count != $block_count} {
    fail "the database has $block_count macros, of which $macro_count have a memory view"
}
# the macros are clocked by clk alone
if {$expected_macro_pins == 0} {
    set macro_pins {}
}
if {[llength $macro_pins] != $expected_macro_pins} {
    fail "found [llength $macro_pins] macro clock pins, expected $expected_macro_pins"
}

# arrivals
# late arrivals of the rising edge, with the SDC's derates
set arrival [dict create]
foreach pin $macro_pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || [string match *INF $time]} {
        fail "$clock_name does not reach [get_full_name $pin]"
    }
    set clock_names [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
    if {$clock_name ni $clock_names} {
        fail "[get_full_name $pin] is clocked by '$clock_names', not $clock_name"
    }
    set cell [get_cells -of_objects $pin]
    dict set arrival [get_full_name $pin] [expr {$time + [dict get $macro_latency [get_property $cell ref_name]]}]
}
set flop_arrival [dict create]
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macro_latency [get_property $cell ref_name]]} {
        continue
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || [string match *INF $time]} {
        fail "no arrival of $clock_name at [get_full_name $pin]"
    }
    dict set flop_arrival [get_full_name $cell] $time
    dict set arrival [get_full_name $pin] $time
}
if {[dict size $flop_arrival] == 0} {
    fail "$clock_name reaches no flop"
}

set times [dict values $arrival]
set insertion [tcl::mathfunc::max {*}$times]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $arrival] 0]
set earliest [lindex [lsort -real -stride 2 -index 1 $arrival] 0]

puts [format "clock_tree: %s corner, %d flops and %d macro clock pins of %s" $corner [dict size $flop_arrival] [llength $macro_pins] $clock_name]
puts [format "clock_tree: earliest %.1f ps at %s, latest %.1f ps at %s" [dict get $arrival $earliest] $earliest $insertion $latest]
set failures 0
if {$insertion <= $insertion_limit} {
    puts [format "PASS clock_insertion: %.1f ps of %s at the %s corner (limit %.0f ps)" $insertion $clock_name $corner $insertion_limit]
} else {
    puts [format "FAIL clock_insertion: %.1f ps of %s at the %s corner (limit %.0f ps)" $insertion $clock_name $corner $insertion_limit]
    incr failures
}
if {$skew <= $skew_limit} {
    puts [format "PASS clock_skew: %.1f ps of %s at the %s corner (limit %.0f ps)" $skew $clock_name $corner $skew_limit]
} else {
    puts [format "FAIL clock_skew: %.1f ps of %s at the %s corner (limit %.0f ps)" $skew $clock_name $corner $skew_limit]
    incr failures
}

# registers next to each macro
# a register is adjacent when at most adjacent_gates logic gates lie between
# it and a macro pin that the clock pin times, and buffers and inverters are
# not counted, because hold repair strings several of them on macro inputs
set rows {}
foreach clock_pin $macro_pins {
    set found [dict create]
    set seen [dict create]
    foreach edge [get_timing_edges -from $clock_pin] {
        if {[$edge role] eq "wire"} {
            continue
        }
        set data_pin [$edge to_pin]
        set direction [get_property $data_pin direction]
        set next_direction [expr {$direction eq "output" ? "input" : "output"}]
        set front [list [list $data_pin 0]]
        while {[llength $front] > 0} {
            lassign [lindex $front 0] pin depth
            set front [lrange $front 1 end]
            if {[dict exists $seen [get_full_name $pin]]} {
                continue
            }
            dict set seen [get_full_name $pin] 1
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} {
                continue
            }
            foreach other [get_pins -quiet -of_objects $net -filter "direction == $next_direction"] {
                set cell [get_cells -of_objects $other]
                set name [get_full_name $cell]
                if {[get_property $other is_register_clock] || [dict exists $macro_latency [get_property $cell ref_name]]} {
                    continue
                }
                if {[dict exists $flop_arrival $name]} {
                    dict set found $name 1
                    continue
                }
                set liberty [get_property $cell liberty_cell]
                set step [expr {$liberty ne "NULL" && ([get_property $liberty is_buffer] || [get_property $liberty is_inverter]) ? 0 : 1}]
                if {$depth + $step > $adjacent_gates} {
                    continue
                }
                foreach onward [get_pins -of_objects $cell -filter "direction == $direction"] {
                    lappend front [list $onward [expr {$depth + $step}]]
                }
            }
        }
    }
    set neighbour_times {}
    foreach name [dict keys $found] {
        lappend neighbour_times [dict get $flop_arrival $name]
    }
    if {[llength $neighbour_times] == 0} {
        puts "FAIL clock_tree: no register found next to [get_full_name $clock_pin]"
        incr failures
    }
    lappend rows [list [get_full_name $clock_pin] [dict get $arrival [get_full_name $clock_pin]] {*}[statistics $neighbour_times]]
}

# table of macro and neighbour arrivals
if {$table_file ne ""} {
    set header [list "Macro clock pin" "Arrival (ps)" "Registers" "Min (ps)" "Mean (ps)" "Max (ps)"]
    set lines {}
    foreach row [lsort -index 0 -dictionary $rows] {
        lassign $row pin time count low mean high
        set cells [list $pin [format %.1f $time] $count]
        foreach value [list $low $mean $high] {
            lappend cells [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
        }
        lappend lines $cells
    }
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach cells $lines {
        set index 0
        foreach value $cells {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set out [open $table_file w]
    puts $out "Macro clock arrivals"
    puts $out "===================="
    puts $out ""
    puts $out "Arrivals of the rising edge of ``clk`` at the $corner corner, with parasitics"
    puts $out "from the routed layout and the late derate of the constraints. A macro's"
    puts $out "arrival includes the internal clock latency of its shape. Its registers are"
    puts $out "the flops that capture its outputs or drive its inputs through at most"
    puts $out "$adjacent_gates logic gates, not counting buffers and inverters. The table is"
    puts $out "generated by ``scripts/clock_tree_report.tcl`` from ``[file tail $db_file]`` and"
    puts $out "``[file tail $spef_file]`` of [file dirname $db_file]."
    puts $out ""
    puts $out $rule
    puts $out [join [lmap value $header width $widths {format %-*s $width $value}] "  "]
    puts $out $rule
    foreach cells $lines {
        puts $out [string trimright [join [lmap value $cells width $widths {format %-*s $width $value}] "  "]]
    }
    puts $out $rule
    close $out
    puts "clock_tree: table of [llength $lines] macro clock pins written to $table_file"
}

if {$failures > 0} {
    exit 1
}
exit 0
