read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl

# hold misses left by the ECO route
# the route moves wires after the hold repair, and the sixth build's top ended 0.9 ps short on one endpoint;
# a slower flavour of a cell on such a path has the same outline and pins, so every wire is kept
set slower {SL L L R}
set setup_floor [expr {min(0.0, [sta::worst_slack -corner slow -max])}]
set swaps {}
foreach end [find_timing_paths -path_delay min -corner fast -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $end endpoint]]
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master - stem flavour]} continue
    # setup through the cell must have room for the slower flavour
    if {[get_property $pin slack_max] < 30.0} continue
    $inst swapMaster [[ord::get_db] findMaster $stem[dict get $slower $flavour]]
    if {[sta::worst_slack -corner slow -max] < $setup_floor} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    lappend swaps "[$inst getName] $master to [[$inst getMaster] getName]"
    if {[get_property [get_pins $endpoint] slack_min] >= 0.0} break
  }
}
puts "eco: [llength $swaps] hold swaps: [join $swaps {, }]"
puts [format "eco: after hold swaps, setup WNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
write_db $::env(STAGE_OUT)
