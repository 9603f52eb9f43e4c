read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/tile_global_settings.tcl
estimate_parasitics -global_routing
puts [format "route: global saved, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew violations" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count]]

# second round in a session of its own
# a second round in the session of the first lost its gain in the legalization and incremental route that close
# it (-130 ps, 50 pins over the slew limit), and on another netlist its incremental route stopped at GRT-0232;
# a round on the saved database, in a new session, took the release run's stage to +9.4 ps with no slew violation
repair_round 2 $reports
report_design_area
write_db $::env(STAGE_OUT)
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/global_route_paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/global_route_hold_fast.txt
