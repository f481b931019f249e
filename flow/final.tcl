# slack at each corner
# Read once for all corners, the SPEF left the fast corner's hold a few ps off
# sign-off's, and read for each corner it matched.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
    report_worst_slack -max -corner $corner
    report_worst_slack -min -corner $corner
    report_tns -corner $corner
}
