# slack at each corner
# The stock report reads the SPEF once, and the fast corner then keeps the slow
# corner's annotation, so each corner reads it again.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
    report_worst_slack -max -corner $corner
    report_worst_slack -min -corner $corner
    report_tns -corner $corner
}
report_clock_skew
