read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# constraints
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl

# wire models
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M2-M6

# global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
write_db $::env(BUILD_DIR)/global_place.odb

# scan chains by location
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
write_db $::env(BUILD_DIR)/scan_stitch.odb

# every endpoint constrained, checked once the chains are in
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked paths"
}

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# slack at the slow corner
estimate_parasitics -placement
puts [format "place: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/place_paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/place_hold_fast.txt
sta::redirect_file_begin $reports/place_cells.txt
report_cell_usage
sta::redirect_file_end
write_db $::env(STAGE_OUT)
