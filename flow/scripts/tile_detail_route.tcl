read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# constraints on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# detailed route on the saved guides
if {![grt::have_routes]} {
  error "[file tail $::env(STAGE_IN)] has no global routes"
}
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD_DIR)/route_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}
write_db $::env(STAGE_OUT)
