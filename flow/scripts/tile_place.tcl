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

# hold chains at the receive ports
# a receive port needs about 120 ps of hold delay at FF (its -70 ps budget, the port register's late place in the
# tree, the derates); added by repair after the tree, three delay cells a bit were packed into the north-east corner
# beside the rx0 pins, where the detailed route then did not converge; four cells (about 150 ps, which covers the
# 15 ps margin of the repair at global route) go in ahead of the placer so that it spreads them, and are held
# through it, since its timing-driven repair removes a buffer that drives a buffer
set block [ord::get_db_block]
set chain_cells {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
set chained 0
set chain {}
foreach bterm [$block getBTerms] {
  if {![string match rx?_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} continue
  set register [lindex $loads 0]
  set pin [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]]
  foreach cell $chain_cells {
    lappend chain [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name rx_hold -net_name rx_hold_net]
  }
  incr chained
}
set_dont_use $::env(DONT_USE_CELLS)
if {!$chained} {
  error "no receive port drives a single register"
}
# global_connect passes over cells that are not to be touched, so the supplies go on first
global_connect
set_dont_touch $chain
puts "place: $chained receive ports get a chain of [llength $chain_cells] delay cells"

# global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
unset_dont_touch $chain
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
