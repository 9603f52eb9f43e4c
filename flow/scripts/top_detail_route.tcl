read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# constraints on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route on the saved guides, signals on M2 to M7
if {![grt::have_routes]} {
  error "[file tail $::env(STAGE_IN)] has no global routes"
}
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD_DIR)/route_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}
set stream [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "route: detailed, $violations violations left"
write_db $::env(STAGE_OUT)
