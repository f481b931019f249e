# Hold in scan shift for the last ECO round: flow/shift_hold.tcl, with the
# shift constraints read again after each corner's parasitics. The port
# budgets reference the mean clock arrival (at_mean_arrival), which the
# session otherwise takes before the parasitics are in. On the second
# round's database of run 17 the hop from scan_in[4] into
# u_register_port.reg_rdata[2] read +6.1 ps at SS that way, +2.1 ps with the
# constraints read again, and -0.3 ps at sign-off.
rename read_spef read_spef_alone
proc read_spef {args} {
    read_spef_alone {*}$args
    read_sdc $::env(RESULTS_DIR)/shift.sdc
}
source [file join [file dirname [info script]] shift_hold.tcl]
