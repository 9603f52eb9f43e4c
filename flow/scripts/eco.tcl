read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# threshold swaps found on the routed wires (eco_swaps.tcl), applied with every wire kept
set file [open $::env(SWAPS_IN)]
set swaps 0
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "eco: cannot swap $name to $master"
  }
  incr swaps
}
close $file

source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl

# the routed database is kept when the swaps close setup and nothing else is open
set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts [format "eco: %d threshold swaps, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew and %d capacitance violations" \
  $swaps $setup $hold $slews $caps]
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
  write_db $::env(STAGE_OUT)
  puts "eco: closed by threshold swaps alone, every wire kept"
  exit
}
global_route -start_incremental

# scan enable nets are held in both modes and need no repair
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set scan_enable_nets [[$iterm getNet] getName] 1
  }
}
set_dont_touch [get_nets [dict keys $scan_enable_nets]]
puts "eco: [dict size $scan_enable_nets] scan enable nets held"

# repair on the routed wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# sign-off found 22 tile pins over the slew limit where this repair saw one, so it aims 10% lower
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
# the repair weighs a delay cell's setup cost at the fast corner, where an HB4xp67 takes 44 ps against 128 ps
# at the slow one (hold10709 in the fourth build), so a level with such paths gives it the difference as margin
repair_timing -hold -hold_margin 3 -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
set_dont_use $delay_cells

# unchanged cells stay where they are, so only new and resized cells move
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend fixed $inst
}
# a new or resized cell keeps one site from its neighbours, whose pins would otherwise lose their access points
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend added $name
  }
}
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# new guides for the nets of every new, resized or moved cell
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: $changed cells changed, [dict size $touched] nets with new guides"
global_route -end_incremental

# detailed route of every signal net on the guides
# a route over the kept wires found 2,612 violations in its first iteration and stopped at DRT-1231 on an
# untouched SDFH SE pin (fifth build's tile), and a second attempt in the same session kept those markers to
# its end, so every signal wire is taken off and the whole level is routed once, as the first detailed route was
# clock nets keep their wires, since the repair above was made against the extracted tree
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets taken off"
file delete -force $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(PROJECT_DIR)/flow/scripts/route_violations.tcl
set violations [route_violations $reports/eco_drc.rpt]
if {$violations} {
  error "detailed route left $violations violations ($reports/eco_drc.rpt)"
}
if {![design_is_routed]} {
  error "nets left unrouted"
}
write_db $::env(STAGE_OUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco_after.spef
read_spef -corner slow $::env(BUILD_DIR)/eco_after.spef
read_spef -corner fast $::env(BUILD_DIR)/eco_after.spef
puts [format "eco: after, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
