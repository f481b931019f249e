source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set stem $::env(HANDOFF_DIR)/texel_cache

# macro views of this corner
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $macros} {
        lappend macros $master
    }
}
foreach master $macros {
    if {[get_lib_cells -quiet */$master] eq ""} {
        error "no Liberty view of $master at the $corner corner"
    }
}
puts "handoff: views of [join [lsort $macros] {, }] read at the $corner corner"

# constraints of the views, the committed ones without driving cells
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_DIR)/views.sdc

# parasitics of this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_$corner.spef
read_spef ${stem}_$corner.spef

# timing view, with the clock's source latency left to the chip
# The view leaves out the derates, which the chip applies again, so they are
# removed before any timing runs in this session.
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# clock-to-output at the pins
# write_timing_model gives each output pin the capacitance of its wire (the
# extracted net's total) and builds the clock-to-output tables from the
# driver cell's tables, and its tables depend on what ran before it. In
# trials on run 16, read at the constraints' load plus the pin's capacitance,
# as the timing engine reads them, they came out up to 9.0 ps earlier than
# the block's own arrival at the pin when written first in the session (the
# wire's delay is missing), and up to 18.9 ps later when the block had been
# timed first; timing read after write_timing_model was 14.5 ps early at
# l2_req_line[0] at FF. Moving each table by its offset at the constraints'
# load left the slope of the driver alone, and on run 18's views that was up
# to 5.5 ps late at 2 fF and 27.0 ps early at 20 fF (l2_req_line[0] at FF).
# So the block's latest arrival and slew at each output are read first at
# the constraints' load and at a range of loads, and each clock-to-output
# table is then rebuilt from them.

# a value between the points of a table
proc table_value {points table load} {
    set i 1
    while {$i < [llength $points] - 1 && [lindex $points $i] < $load} {
        incr i
    }
    set x0 [lindex $points [expr {$i - 1}]]
    set x1 [lindex $points $i]
    set y0 [lindex $table [expr {$i - 1}]]
    set y1 [lindex $table $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
# latest arrival from the launching edge, and slew, at each output
proc measure_outputs {} {
    set measured [dict create]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        dict set measured $name load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
        foreach transition {rise fall} {
            set latest ""
            foreach path_end [find_timing_paths -${transition}_to $port -path_delay max \
                                  -group_path_count 1000 -endpoint_path_count 1000] {
                set path [$path_end path]
                if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) } [$path tag] -> clock edge]} {
                    error "$name: no launching clock in the path tag '[$path tag]'"
                }
                set launch [lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
                set arrival [expr {([$path_end data_arrival_time] - $launch) * 1e12}]
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
            }
            if {$latest ne ""} {
                dict set measured $name cell_$transition $latest
                dict set measured $name ${transition}_transition [get_property $port slew_max_$transition]
            }
        }
    }
    return $measured
}
set measured [measure_outputs]

# the same over the loads of the sweep
# A load set in the session leaves the reduced parasitics of the output's
# net as they were, which read l2_req_line[0] 57.6 ps early at 20 fF on run
# 18 at SS, so the parasitics are read again after each load.
set sweep_loads {0 2 5 10 20 40 80}
set sweep [dict create]
foreach load $sweep_loads {
    set_load $load [all_outputs]
    read_spef ${stem}_$corner.spef
    dict for {name values} [measure_outputs] {
        foreach table {cell_rise cell_fall rise_transition fall_transition} {
            if {[dict exists $values $table]} {
                dict lappend sweep [list $name $table] [dict get $values $table]
            }
        }
    }
}

# slew limit of the corner's cell libraries
# The macros' views are left out, because no port meets a macro pin.
set slew_limit ""
foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {![string match asap7sc7p5t_* [file tail $library]]} {
        continue
    }
    if {[catch {exec zgrep -ho {max_transition *: *[0-9.]*} $library} found]} {
        error "no max_transition in $library"
    }
    foreach {- value} [regexp -all -inline {max_transition *: *([0-9.]+)} $found] {
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
}
if {$slew_limit eq ""} {
    error "no cell library among the libraries of the $corner corner"
}

# largest external load of each output
# The views follow the block within 1 ps only up to about 30 fF (run 21), so
# no output allows more. An output whose slew at the pin reaches the cells'
# limit at a smaller load allows that load, interpolated in the sweep.
set load_limit 30.0
# the larger of the rise and fall slews at each load of the sweep
proc sweep_slews {sweep name} {
    foreach table {rise_transition fall_transition} {
        if {![dict exists $sweep [list $name $table]]} {
            error "no measured $table at the output $name"
        }
    }
    return [lmap rise [dict get $sweep [list $name rise_transition]] fall [dict get $sweep [list $name fall_transition]] {
        expr {max($rise, $fall)}
    }]
}
# the largest load of the sweep below a load with its slew within the limit
proc sweep_floor {sweep_loads sweep_slew slew_limit load} {
    set floor 0
    foreach sweep_load $sweep_loads slew $sweep_slew {
        if {$sweep_load < $load && $slew <= $slew_limit} {
            set floor $sweep_load
        }
    }
    return $floor
}
# the block's slew at each output, each at its own load
proc time_at_loads {ports allowed spef} {
    foreach port $ports {
        set_load [dict get $allowed [get_full_name $port]] $port
    }
    read_spef $spef
    set slews [dict create]
    dict for {name values} [measure_outputs] {
        dict set slews $name [expr {max([dict get $values rise_transition], [dict get $values fall_transition])}]
    }
    return $slews
}
set allowed [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    set sweep_slew [sweep_slews $sweep $name]
    if {[lindex $sweep_slew 0] > $slew_limit} {
        error "$name: slew [lindex $sweep_slew 0] ps at no external load, over the limit of $slew_limit ps"
    }
    set load $load_limit
    for {set i 1} {$i < [llength $sweep_loads]} {incr i} {
        set s0 [lindex $sweep_slew [expr {$i - 1}]]
        set s1 [lindex $sweep_slew $i]
        if {$s1 > $slew_limit} {
            set l0 [lindex $sweep_loads [expr {$i - 1}]]
            set l1 [lindex $sweep_loads $i]
            set load [expr {min($load, $l0 + ($l1 - $l0) * ($slew_limit - $s0) / ($s1 - $s0))}]
            break
        }
    }
    dict set allowed $name $load
}

# the block timed at those loads
# The block's slew is not linear between the loads of the sweep. Where it
# is over the limit at the interpolated load, the load is moved down by the
# sweep's slope to 1 ps below the limit, but not below the sweep's last load
# within it, and timed again. An output still over falls back to that load
# of the sweep.
set slews [time_at_loads [all_outputs] $allowed ${stem}_$corner.spef]
set floors [dict create]
dict for {name slew} $slews {
    if {$slew > $slew_limit} {
        set load [dict get $allowed $name]
        set sweep_slew [sweep_slews $sweep $name]
        set floor [sweep_floor $sweep_loads $sweep_slew $slew_limit $load]
        set i [lsearch -exact $sweep_loads $floor]
        set slope [expr {([lindex $sweep_slew [expr {$i + 1}]] - [lindex $sweep_slew $i]) \
                             / ([lindex $sweep_loads [expr {$i + 1}]] - $floor)}]
        if {$slope <= 0} {
            error "$name: slew $slew ps at $load fF, over the limit, and no rise of the slew in the sweep"
        }
        dict set allowed $name [expr {max($floor, $load - ($slew - $slew_limit + 1.0) / $slope)}]
        dict set floors $name $floor
    }
}
set fallen 0
if {[dict size $floors] > 0} {
    set slews [time_at_loads [all_outputs] $allowed ${stem}_$corner.spef]
    dict for {name floor} $floors {
        if {[dict get $slews $name] > $slew_limit} {
            dict set allowed $name $floor
            incr fallen
        }
    }
}
set smallest ""
dict for {name load} $allowed {
    if {$smallest eq "" || $load < [dict get $allowed $smallest]} {
        set smallest $name
    }
}
puts [format "handoff: largest external load %.2f fF at %s, %d outputs timed again below the slew limit, %d back at a load of the sweep" \
          [dict get $allowed $smallest] $smallest [dict size $floors] $fallen]

foreach port [all_outputs] {
    set_load [dict get $measured [get_full_name $port] load] $port
}
read_spef ${stem}_$corner.spef

write_timing_model ${stem}_$corner.lib

set file [open ${stem}_$corner.lib]
set view [read $file]
close $file

# signal pins that get limits
set outputs [lmap port [all_outputs] {get_full_name $port}]
set signal_inputs {}
foreach port [all_inputs] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_inputs [get_full_name $port]
    }
}

# each clock-to-output table rebuilt from the sweep
# Its loads become the pin's capacitance plus the loads of the sweep, so
# that a timer reading the table at the chip's load plus the pin's
# capacitance meets the block's timing at each load of the sweep.
# A timer also checks max_capacitance against the pin's own capacitance plus
# the chip's load (OpenSTA counts the pin's capacitance, a set_load on the
# net or port, and the receivers' pins), so each output's max_capacitance
# is its capacitance plus its largest external load. Every signal input and
# clock gets the cells' limit as max_transition, because the view's setup,
# hold and clock tree arcs are scalars and bound no slew, and the first cell
# behind each of them is a standard cell with that limit. Limits that the
# tool wrote are replaced.
set lines {}
set rebuilt 0
set worst 0.0
set kind ""
set limited {}
foreach line [split $view \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set pin_cap ""
        set kind ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
        set kind ""
    } elseif {[regexp {^\s*max_(transition|capacitance) :} $line]} {
        continue
    } elseif {[regexp {^(\s*)capacitance : ([-0-9.]+);} $line -> indent value] && [info exists pin]} {
        set pin_cap $value
        if {$pin in $outputs} {
            append line [format "\n%smax_capacitance : %.5f;" $indent [expr {$pin_cap + [dict get $allowed $pin]}]]
            append line [format "\n%smax_transition : %.5f;" $indent $slew_limit]
            lappend limited $pin
        } elseif {$pin in $signal_inputs} {
            append line [format "\n%smax_transition : %.5f;" $indent $slew_limit]
            lappend limited $pin
        }
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> kind]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^(\s*)index_1\("([^"]+)"\);} $line -> indent points] && $kind eq "rising_edge"} {
        set points [split [string map {" " ""} $points] ,]
        if {[llength $points] != [llength $sweep_loads]} {
            error "$pin: $table has [llength $points] loads, the sweep [llength $sweep_loads]"
        }
        set loads {}
        foreach load $sweep_loads {
            lappend loads [format %.5f [expr {$pin_cap + $load}]]
        }
        set line "${indent}index_1(\"[join $loads {, }]\");"
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent table_values] && $kind eq "rising_edge"} {
        set key [list $pin $table]
        if {![dict exists $sweep $key] || [llength [dict get $sweep $key]] != [llength $sweep_loads]} {
            error "no measured $table at the output $pin"
        }
        set table_values [split [string map {" " ""} $table_values] ,]
        set at [expr {[dict get $measured $pin load] + $pin_cap}]
        set offset [expr {[dict get $measured $pin $table] - [table_value $points $table_values $at]}]
        set values {}
        foreach value [dict get $sweep $key] {
            lappend values [format %.5f $value]
        }
        set line "${indent}values(\"[join $values ,]\");"
        incr rebuilt
        if {[string match cell_* $table] && abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    lappend lines $line
}
foreach name [concat $outputs $signal_inputs] {
    if {$name ni $limited} {
        error "no pin $name with a capacitance in ${stem}_$corner.lib"
    }
}
set view [join $lines \n]
puts [format "handoff: max_capacitance on %d outputs, and max_transition of %.1f ps on them and on %d inputs" \
          [llength $outputs] $slew_limit [llength $signal_inputs]]
puts [format "handoff: %d clock-to-output tables rebuilt from the block's timing at the pins, which lay up to %+.2f ps from the tool's tables at the constraints' load" \
          $rebuilt $worst]
# The macros have typical views only, so the view's comment marks the arcs
# through them as estimates.
set note "arcs through the SRAM macros rest on their typical-only views and are estimates"
if {[regsub {comment\s*: "";} $view "comment : \"$note\";" view] != 1} {
    error "no comment line in ${stem}_$corner.lib"
}
set file [open ${stem}_$corner.lib w]
puts -nonewline $file $view
close $file

# abstract, and the netlist with the tap and fill cells and supplies
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers ${stem}.lef
    write_verilog -include_pwr_gnd ${stem}_physical.v
}
