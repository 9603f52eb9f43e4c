# faster flavours for the drivers of pins over the slew limit
# a faster flavour of a cell has the same outline and pins, so every wire is kept; each step is kept only while
# hold at fast and setup at slow stay at their floors, and the swaps made are returned as name, old and new master
proc slew_swaps {} {
  # the limit is the one that the timer applies, the kit's 320 ps unless the constraints set another
  set slew_limit [sta::max_slew_check_limit]
  set faster {R L L SL}
  set setup_floor [expr {min(0.0, [sta::worst_slack -corner slow -max])}]
  set hold_floor [expr {min(0.0, [sta::worst_slack -corner fast -min])}]

  # tie nets hold a constant, which the timer leaves unjudged
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] <= $slew_limit || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps has no cell driver"
    }
    dict lappend drivers [[$driver getInst] getName] [get_full_name $pin]
  }
  puts "eco: [dict size $drivers] drivers with pins over [format %.1f $slew_limit] ps: [join [dict keys $drivers] {, }]"

  set swaps {}
  dict for {name pins} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    while {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] master stem flavour]} {
      $inst swapMaster [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
      if {[sta::worst_slack -corner fast -min] < $hold_floor || [sta::worst_slack -corner slow -max] < $setup_floor} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      lappend swaps [list $name $master [[$inst getMaster] getName]]
      set worst 0.0
      foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
      }
      if {$worst <= $slew_limit} break
    }
  }
  puts "eco: [llength $swaps] slew swaps: [join [lmap swap $swaps {format {%s %s to %s} {*}$swap}] {, }]"

  set worst 0.0
  dict for {name pins} $drivers {
    foreach pin $pins {
      set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
  }
  if {[dict size $drivers]} {
    puts [format "eco: worst slew of those pins now %.1f ps" $worst]
  }
  return $swaps
}
