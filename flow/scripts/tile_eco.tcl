read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# constraints on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M2-M6

# slack on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "eco: before, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]

# placed cells stay where they are, so only new and resized cells move
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

# repair on the routed wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 3 -repair_tns 100 -verbose
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -setup_margin 0 -verbose
set_dont_use $delay_cells
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# wires of every changed net are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set touched [dict size $touched]
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}
write_db $::env(STAGE_OUT)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "eco: after, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
