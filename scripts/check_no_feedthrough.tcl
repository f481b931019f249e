set netlist $::env(NETLIST)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "texel_cache"}]
set failures 0

# libraries
# the kit's SIMPLE libraries warn of timing groups on output pins, which are not used
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach lib {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib SIMPLE_@_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list @ ${vt}_SS] $lib]
    }
}
foreach macro {fakeram_256x128 fakeram_32x46 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# netlist
if {![file exists $netlist]} {
    puts "FAIL feedthrough: no netlist at $netlist"
    exit 1
}
read_verilog $netlist
if {![link_design $top]} {
    puts "FAIL feedthrough: $top does not link"
    exit 1
}

# a cell without a Liberty view would hide its arcs, so it fails the check
# unless it is one of the kit's fill, tap or decap cells, which have no signal pins
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        puts "FAIL feedthrough: [get_full_name $cell] ($master) has no timing view"
        incr failures
    }
}

# latches
# the search below runs without clocks, so it does not pass through a latch
set latches [all_registers -level_sensitive -cells]
foreach latch $latches {
    puts "FAIL feedthrough: latch [get_full_name $latch] can pass an input to an output"
    incr failures
}

# sanity of the search
set inputs [all_inputs]
set outputs [all_outputs]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    puts "FAIL feedthrough: $top has [llength $inputs] inputs and [llength $outputs] outputs"
    exit 1
}
set from_inputs [find_timing_paths -from $inputs -unconstrained -group_path_count 1 -endpoint_path_count 1]
set to_outputs [find_timing_paths -to $outputs -unconstrained -group_path_count 1 -endpoint_path_count 1]
if {[llength $from_inputs] == 0 || [llength $to_outputs] == 0} {
    puts "FAIL feedthrough: the timing graph has no path from the inputs or to the outputs, so the search did not run"
    exit 1
}

# input to output paths
# no clock is defined, so every register ends a path at its data pin and
# starts a new one at its output, and only combinational arcs remain
set paths [find_timing_paths -from $inputs -to $outputs -unconstrained -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $paths {
    set start [[[$path_end path] start_path] pin]
    puts "FAIL feedthrough: [get_full_name $start] reaches [get_full_name [$path_end pin]]"
    incr failures
}

puts "feedthrough: [llength $inputs] inputs, [llength $outputs] outputs, [llength $paths] combinational paths, [llength $latches] latches"
if {$failures > 0} {
    puts "FAIL feedthrough: $failures findings in $netlist"
    exit 1
}
puts "PASS feedthrough: no combinational path from an input to an output of $top"
exit 0
