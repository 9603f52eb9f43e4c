read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl

# the extracted wires, so that the register nearest the mean clock arrival is chosen as sign-off chooses it
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
  read_spef -corner slow $::env(SPEF_IN)
  read_spef -corner fast $::env(SPEF_IN)
}

# the mode's constraints on the built tree, resolved to plain numbers
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
write_sdc -no_timestamp $::env(SDC_OUT)
