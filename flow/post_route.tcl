# repair on the global routes
# Run 13 went to detailed routing with the placement estimate's repair alone,
# and read 655 slew pins over the limit and -32.4 ps of setup once extracted.
# The setup and slew margins cover the step from global routes to extraction.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware

# Setup is repaired with scan shift off, and hold with scan_en free, as after
# the clock tree. The worst setup slack read 17 ps worse once extracted than
# on these global routes in run 14, and 39 ps worse in the first run of the
# request buffer's flow, so the margin is 40 ps.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
# The hold repair of run 14 stalled for hundreds of iterations on one scan
# input 0.02 ps short of its margin, so the iterations are bounded.
repair_timing -hold -hold_margin 5 -max_iterations 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
