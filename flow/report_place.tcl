source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement

# slack at both corners
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# threshold voltage mix
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr counts $flavor
        incr total
    }
}
dict for {flavor count} $counts {
    puts [format "cells %-3s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}

# worst endpoints and paths of the core clock
report_checks -path_group clk -path_delay max -group_path_count 60 -endpoint_path_count 1 -format end
report_checks -path_group clk -path_delay max -group_path_count 60 -endpoint_path_count 1 -format summary
report_checks -path_group clk -path_delay max -group_path_count 6 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1
report_checks -path_group clk -path_delay min -group_path_count 10 -format end
