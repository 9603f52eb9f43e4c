read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
read_sdc $::env(PROJECT_DIR)/flow/rcc_tile.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M2-M6

# global placement
global_placement -density 0.68 -pad_left 1 -pad_right 1
write_db $::env(BUILD_DIR)/global_place.odb

# scan chains by location
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
write_db $::env(BUILD_DIR)/scan_stitch.odb

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# slack at the slow corner
estimate_parasitics -placement
report_worst_slack -max -corner slow -digits 1
report_tns -digits 1
report_design_area
write_db $::env(STAGE_OUT)
