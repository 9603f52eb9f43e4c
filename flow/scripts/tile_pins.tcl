read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# port groups, north to south
# all signal pins go on M4, because the grid's M6 straps reach the east edge
set groups {rx0_* rx1_* {clk rst_n tile_id*} timestamp* cfg_* evt_* scan_*}
set ordered {}
foreach patterns $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend names $name
      }
    }
  }
  lappend ordered {*}[lsort -dictionary $names]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ordered} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# even spread along the east edge on M4 tracks
set track_pitch 0.048
set track_offset 0.012
set margin 1.0
set top [expr {[$die yMax] / double($dbu) - $margin}]
set span [expr {$top - [$die yMin] / double($dbu) - $margin}]
set step [expr {$span / max(1, [llength $ordered] - 1)}]
set east [expr {[$die xMax] / double($dbu)}]
set index 0
foreach name $ordered {
  set y [expr {$top - $index * $step}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M4 -location [list $east $y] -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}
puts "pins: [llength $ordered] on the east edge, [format %.3f $step] um apart"

write_db $::env(STAGE_OUT)
