source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# cells that timing-driven placement added are joined to the supplies
global_connect
