# slack at each corner
# Read once for all corners, the SPEF left the fast corner's hold a few ps off
# sign-off's, and read for each corner it matched.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# report_worst_slack and report_tns take no corner, so the figures are printed
# from the corner-aware functions.
foreach corner {slow fast} {
    utl::report [format "final %s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps, hold tns %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
        [sta::total_negative_slack -max -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
