source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set stem $::env(HANDOFF_DIR)/texel_cache
read_spef ${stem}_slow.spef

# The committed constraints place the port budgets with a procedure of the
# sign-off tool (at_mean_arrival), so the hand-off gets them written out with
# the values that it gives on this database.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 3 ${stem}_$::env(HANDOFF_MODE).sdc
