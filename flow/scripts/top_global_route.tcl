read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# constraints on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/tile_pin_hold.tcl

# wire models and layers
# M8 and M9 carry only supply. The clock stays on M4 to M7, close to the M5 wires its tree was built on,
# because with M2 and M3 open to it hold at the fast corner read -40.7 ps before repair, against -19.8 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

# repair on the global routes
global_route -start_incremental
# repair here must leave the extracted route clean, since the top's ECO route can stop at DRT-1231:
# the spine's long nets came out of the route up to 18% over the slew limit, so repair aims 20% lower,
# and scan hops lost up to 21 ps of hold from these estimates to extraction
# no wire runs unbuffered past 130 um: extraction gave a 200 um station net 474 ps where this estimate gave
# 277 ps, so an estimate must stay under 320 * 277 / 474 = 187 ps, which that driver reaches at about 135 um
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 130
repair_timing -setup -setup_margin 0 -repair_tns 100
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
# the hold repair never ends once one endpoint cannot reach its margin: it went on for an hour on
# u_evt_merge.head_data[509] at -3.5 ps, and once that was mended, on an S2 scan input at +12.2 ps against
# 25 ps, inserting and removing buffers (-max_iterations did not stop it). At 12 ps it did the same for 20
# minutes on a merger scan input at +6.0 ps, and the incremental route after it ended congested (GRT-0116).
# The margin is therefore 5 ps, and the ECO stage takes what extraction leaves.
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
set_dont_use $delay_cells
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

source $::env(PROJECT_DIR)/flow/scripts/top_clock_report.tcl
clock_report route $reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/route_paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/route_hold_fast.txt
