read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# constraints on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl

source $::env(PROJECT_DIR)/flow/scripts/tile_global_settings.tcl

# global route
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

repair_round 1 $reports
write_db $::env(STAGE_OUT)
