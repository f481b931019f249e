proc fail {message} {
    puts "FAIL abstract: $message"
    exit 1
}

foreach name {ABSTRACT_DB ABSTRACT_SPEF ABSTRACT_SDC ABSTRACT_CORNER ABSTRACT_TABLE ABSTRACT_LIMIT_LOADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(ABSTRACT_CORNER)
if {![dict exists {slow SS fast FF typical TT} $corner]} {
    fail "corner '$corner' is not slow, fast or typical"
}
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach {kind path} [list database $::env(ABSTRACT_DB) parasitics $::env(ABSTRACT_SPEF) constraints $::env(ABSTRACT_SDC) \
                          "max_capacitance loads" $::env(ABSTRACT_LIMIT_LOADS)] {
    if {![file exists $path]} {
        fail "no $kind file at '$path'"
    }
}

# libraries of the corner, as the hand-off session reads them
# The smallest max_transition of the cell libraries is the limit that the
# views' max_transition and the block's slews are judged against.
suppress_message STA 1212
set kit $::env(FLOW_HOME)/platforms/asap7
set slew_limit ""
foreach vt {LVT RVT SLVT} {
    foreach lib {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib SIMPLE_@_nldm_211120.lib.gz} {
        set library $kit/lib/NLDM/asap7sc7p5t_[string map [list @ ${vt}_$kit_corner] $lib]
        read_liberty $library
        if {[catch {exec zgrep -ho {max_transition *: *[0-9.]*} $library} found]} {
            fail "no max_transition in $library"
        }
        foreach {- value} [regexp -all -inline {max_transition *: *([0-9.]+)} $found] {
            if {$slew_limit eq "" || $value < $slew_limit} {
                set slew_limit $value
            }
        }
    }
}
if {$slew_limit eq ""} {
    fail "no slew limit read from the cell libraries"
}
foreach macro {fakeram_256x128 fakeram_32x46 fakeregfile_128x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $::env(ABSTRACT_DB)

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        fail "no Liberty view of [$master getName] at the $corner corner"
    }
}

# constraints and parasitics in the order of the hand-off session
set ::clock_tree_built 1
if {[catch {read_sdc $::env(ABSTRACT_SDC)} message]} {
    fail "$::env(ABSTRACT_SDC): $message"
}
if {[catch {read_spef $::env(ABSTRACT_SPEF)} message]} {
    fail "$::env(ABSTRACT_SPEF): $message"
}
set_clock_latency -source 0 [all_clocks]

# write_timing_model leaves out the derates and the clock uncertainty, which
# the chip applies again, so the block is timed here without them
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}

# The model times every input from each clock in turn, whatever clock the
# constraints give it, so each input gets a zero delay at every clock in
# addition to its own. A delay that is only added leaves the constraints'
# reference pins alone.
foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay $inputs
}

set lines [list "corner $corner" [format "slew_limit %.3f" $slew_limit]]

# setup and hold at the inputs
# A port's setup is its latest data arrival at a capturing register plus that
# register's setup time less its clock latency, and its hold the earliest, as
# write_timing_model counts them. A max_delay exception changes the slack but
# not these times, so every endpoint is visited.
foreach port $inputs {
    set name [get_full_name $port]
    lappend lines "port $name input"
    foreach transition {rise fall} {
        set worst [dict create]
        set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path_end $ends {
            if {![$path_end is_check] && ![$path_end is_path_delay]} {
                continue
            }
            set path [$path_end path]
            set delay [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
            set capture [$path_end target_clk_delay]
            set library [$path_end margin]
            if {[$path_end min_max] eq "max"} {
                set key [list setup [get_name [$path_end target_clk]]]
                set value [expr {$delay + $library - $capture}]
            } else {
                set key [list hold [get_name [$path_end target_clk]]]
                set value [expr {$capture + $library - $delay}]
            }
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                dict set worst $key $value
            }
        }
        dict for {key value} $worst {
            lassign $key check clock
            lappend lines [format "%s %s %s %s %.3f" $check $name $clock $transition [expr {$value * 1e12}]]
        }
    }
}

# clock to output
# the late and early arrivals at the port count from the launching clock
# edge, and the port's load from the constraints goes with them for the
# lookup in the view's tables
proc output_lines {} {
    set lines {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        lappend lines [format "port %s output %.4f" $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
        foreach transition {rise fall} {
            set worst [dict create]
            set ends [find_timing_paths -${transition}_to $port -path_delay min_max \
                -group_path_count 1000 -endpoint_path_count 1000]
            foreach path_end $ends {
                set path [$path_end path]
                if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> clock edge]} {
                    fail "$name: no launching clock in the path tag '[$path tag]'"
                }
                set launch [lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
                set side [$path_end min_max]
                set value [expr {([$path_end data_arrival_time] - $launch) * 1e12}]
                set key [list $side $clock]
                if {![dict exists $worst $key] || ($side eq "max" && $value > [dict get $worst $key]) \
                        || ($side eq "min" && $value < [dict get $worst $key])} {
                    dict set worst $key $value
                }
            }
            dict for {key value} $worst {
                lassign $key side clock
                lappend lines [format "output %s %s %s %s %.3f" $name $clock $transition $side $value]
            }
            lappend lines [format "slew %s %s %.3f" $name $transition [get_property $port slew_max_$transition]]
        }
    }
    return $lines
}

proc write_table {path lines} {
    set table [open $path w]
    puts $table [join $lines \n]
    close $table
    set arcs [llength [lsearch -all -regexp $lines {^(setup|hold|output) }]]
    puts "abstract: $arcs arcs of the $::env(ABSTRACT_CORNER) corner written to $path"
}
write_table $::env(ABSTRACT_TABLE) [concat $lines [output_lines]]

# the outputs again at each load of ABSTRACT_LOADS, as the chip's nets may
# load them other than the constraints do
# A load set in the session leaves the reduced parasitics of the output's
# net as they were, so the parasitics are read again after it.
if {[info exists ::env(ABSTRACT_LOADS)]} {
    foreach load $::env(ABSTRACT_LOADS) {
        set_load $load [all_outputs]
        read_spef $::env(ABSTRACT_SPEF)
        write_table [file rootname $::env(ABSTRACT_TABLE)]_load$load.txt [concat $lines [output_lines]]
    }
}

# the outputs again, each at the largest external load that its
# max_capacitance in the view allows
set limit_loads [dict create]
set file [open $::env(ABSTRACT_LIMIT_LOADS)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) ([0-9.]+)$} $line -> name load]} {
        fail "$::env(ABSTRACT_LIMIT_LOADS): unparsed line '$line'"
    }
    dict set limit_loads $name $load
}
close $file
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $limit_loads $name]} {
        fail "$::env(ABSTRACT_LIMIT_LOADS): no load of the output $name"
    }
    set_load [dict get $limit_loads $name] $port
    dict unset limit_loads $name
}
if {[dict size $limit_loads] > 0} {
    fail "$::env(ABSTRACT_LIMIT_LOADS): [join [dict keys $limit_loads] {, }] are not outputs of the block"
}
read_spef $::env(ABSTRACT_SPEF)
write_table [file rootname $::env(ABSTRACT_TABLE)]_limit.txt [concat $lines [list "loads max_capacitance"] [output_lines]]
exit 0
