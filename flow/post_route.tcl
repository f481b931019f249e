# antennas
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
