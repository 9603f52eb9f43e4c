read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl

# misses left by the ECO route
# the route moves wires after the repair; another flavour of a cell on such a path has the same outline and
# pins, so every wire is kept. A swap changes the timing graph, so each endpoint's path is found again after
# the swaps before it.
proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports -quiet $name]
  }
  return $found
}

proc flavour_swaps {check} {
  set block [ord::get_db_block]
  if {$check eq "hold"} {
    set side min
    set corner fast
    set other_side max
    set other_corner slow
    # slower flavours
    set next {SL L L R}
  } else {
    set side max
    set corner slow
    set other_side min
    set other_corner fast
    # faster flavours
    set next {R L L SL}
  }
  set floor [expr {min(0.0, [sta::worst_slack -corner $other_corner -$other_side])}]
  set endpoints {}
  foreach end [find_timing_paths -path_delay $side -corner $corner -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  set swaps {}
  foreach endpoint $endpoints {
    set end [lindex [find_timing_paths -to [pin_or_port $endpoint] -path_delay $side -corner $corner] 0]
    if {$end eq "" || [get_property $end slack] >= 0.0} continue
    set path_pins [lmap pin [[$end path] pins] {get_full_name $pin}]
    foreach name $path_pins {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "output"} continue
      # a clock buffer would move every register behind it
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master - stem flavour] || ![dict exists $next $flavour]} continue
      set swapped [[ord::get_db] findMaster $stem[dict get $next $flavour]]
      if {$swapped eq "NULL"} continue
      # the other check through the cell must have room for the swap
      if {$check eq "hold" && [get_property $pin slack_max] < 30.0} continue
      if {$check eq "setup" && [get_property $pin slack_min] < 10.0} continue
      # no other endpoint of either check may fall below where it stood
      set worst [sta::worst_slack -corner $corner -$side]
      set other_failing [sta::endpoint_violation_count $other_side]
      $inst swapMaster $swapped
      if {[sta::worst_slack -corner $other_corner -$other_side] < $floor || [sta::worst_slack -corner $corner -$side] < $worst ||
          [sta::endpoint_violation_count $other_side] > $other_failing} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      lappend swaps "[$inst getName] $master to [[$inst getMaster] getName]"
      if {[get_property [pin_or_port $endpoint] slack_$side] >= 0.0} break
    }
  }
  puts "eco: [llength $swaps] $check swaps: [join $swaps {, }]"
}

flavour_swaps hold
flavour_swaps setup
puts [format "eco: after swaps, setup WNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
write_db $::env(STAGE_OUT)
