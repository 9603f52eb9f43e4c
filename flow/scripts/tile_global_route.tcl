read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# constraints on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl

# wire models and layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

# global route
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 0
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "route: global after repair, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
report_design_area
write_guides $::env(BUILD_DIR)/route.guide
write_db $::env(STAGE_OUT)

