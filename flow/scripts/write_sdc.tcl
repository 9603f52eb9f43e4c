read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl

# the mode's constraints on the built tree, resolved to plain numbers
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
write_sdc -no_timestamp $::env(SDC_OUT)
