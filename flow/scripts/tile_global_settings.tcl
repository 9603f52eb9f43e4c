# wire models and layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M2-M6
# the first detailed route piled its violations on M2 and M3 and left M6 nearly empty,
# so the lower layers keep more room for pin access and the upper ones take the long wires
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1

# repair on the global routes
# legalizing and routing again after a repair costs tens of ps on the map's read path, so a second round follows
# the ECO route of the tile stops at DRT-1231, so these repairs keep margins for extraction: the routed tile
# had 22 pins over the slew limit and hold -1.5 ps after repair for 5 ps here
proc repair_round {round reports} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 10 -repair_tns 100
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 15 -setup_margin 0
  set_dont_use $delay_cells
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair$round.rpt
  estimate_parasitics -global_routing
  puts [format "route: global after repair %d, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast, %d slew violations" \
    $round [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] [sta::max_slew_violation_count]]
}
