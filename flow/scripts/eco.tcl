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

# hardened blocks' clock pins, measured on the extracted wires by the level's own script
set clock_moves 0
if {[info exists ::env(BLOCK_CLOCKS)]} {
  source $::env(BLOCK_CLOCKS)
}

# the routed database is kept when the swaps close setup and nothing else is open
set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts [format "eco: %d threshold swaps, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew and %d capacitance violations" \
  $swaps $setup $hold $slews $caps]

# where slew alone is open, faster flavours of the drivers may close it and keep every wire; the tile's detailed
# route on the split global route stage was left with one net over the limit, which a BUFx5 in SLVT mends
if {$setup >= 0 && $hold >= 0 && $slews && $caps == 0 && !$clock_moves} {
  source $::env(PROJECT_DIR)/flow/scripts/eco_slew.tcl
  set slew_swaps [slew_swaps]
  set slews [sta::max_slew_violation_count]
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  puts [format "eco: after slew swaps, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew violations" $setup $hold $slews]
  # the repair below starts from the threshold swaps alone when these do not close slew
  if {$slews} {
    foreach swap [lreverse $slew_swaps] {
      lassign $swap name master
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    set setup [sta::worst_slack -corner slow -max]
    set hold [sta::worst_slack -corner fast -min]
    set slews [sta::max_slew_violation_count]
  }
}
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && !$clock_moves} {
  write_db $::env(STAGE_OUT)
  # a swap keeps its footprint, so the route's parasitics stand for the later steps
  file copy -force $::env(SPEF_IN) $::env(BUILD_DIR)/eco_after.spef
  puts "eco: closed by threshold and slew swaps, every wire kept"
  exit
}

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

# loads over 90% of the slew limit on the extracted wires
# repair_design below judges each net on its global route, which left net1370 of the sixth build's tile at
# 393.4 ps on its wires against the limit of 320, so such loads are found here, ahead of the global route
set slew_limit 320.0
set slow_nets [dict create]
set slow_loads [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {[get_property $pin slew_max] <= 0.9 * $slew_limit || [sta::pin_sim_logic_value $pin] in {0 1}} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $scan_enable_nets [get_full_name $net]]} continue
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  dict set slow_nets [get_full_name $net] $net
  dict lappend slow_loads [get_full_name $net] $pin
}
puts "eco: [dict size $slow_loads] nets with loads over [expr {0.9 * $slew_limit}] ps on the extracted wires"

global_route -start_incremental

# repair on the routed wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {$clock_moves} {
  balance_tile_clocks
}
# each such net drives its slow loads through a buffer halfway between its driver and their centre
# a buffer at a lone load would leave the long wire on the driver, and the repair below would then judge the
# new net without its wire, since only unchanged nets keep their extracted parasitics
set slow_buffers 0
dict for {name pins} $slow_loads {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set sum_x [expr {$sum_x + [lindex $location 0]}]
    set sum_y [expr {$sum_y + [lindex $location 1]}]
  }
  set count [llength $pins]
  set db_net [sta::sta_to_db_net [dict get $slow_nets $name]]
  set driver [$db_net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
  } else {
    set box [[lindex [$db_net getBTerms] 0] getBBox]
  }
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set x [ord::dbu_to_microns [expr {round(($driver_x + $sum_x / $count) / 2.0)}]]
  set y [ord::dbu_to_microns [expr {round(($driver_y + $sum_y / $count) / 2.0)}]]
  insert_buffer -net [dict get $slow_nets $name] -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list $x $y] -buffer_name slew_buffer_$slow_buffers -net_name slew_net_$slow_buffers
  incr slow_buffers
}
puts "eco: $slow_buffers buffers among slow loads"

# sign-off found 22 tile pins over the slew limit where this repair saw one, so it aims 10% lower
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
# the repair weighs a delay cell's setup cost at the fast corner, where an HB4xp67 takes 44 ps against 128 ps
# at the slow one (hold10709 in the fourth build), so a level with such paths gives it the difference as margin
repair_timing -hold -hold_margin 3 -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose

# hold cells that cost setup at SS
# an HB4xp67 takes 156 ps at SS, the top's host_evt_ready path missed setup by 37 ps behind one (hold10098),
# and the margin above did not keep it off, so a delay cell on a path that misses setup at SS is taken out
# again and its net held, and hold is repaired once more at another point of that path
set held_nets {}
for {set round 1} {$round <= 3} {incr round} {
  set late {}
  set drivers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || ![string match hold* $name]} continue
    if {[get_property [get_pins $name/Y] slack_max] >= 0.0} continue
    lappend late $name
    lappend drivers [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  puts "eco: hold round $round, [llength $late] delay cells on paths that miss setup at SS: [join $late {, }]"
  if {![llength $late]} break
  # remove_buffers with no argument takes out every buffer, the clock tree too, so it gets names alone
  remove_buffers {*}$late
  # the cell's input and output nets become one, under either name
  foreach name $drivers {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_timing -hold -hold_margin 3 -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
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
