# antennas
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
