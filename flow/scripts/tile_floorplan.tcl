read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the synthesized netlist
set netlist_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  error "expected six context macros, found [llength $macros]"
}

# core height from the macro column
set row_height 0.270
set site_width 0.054
set macro_gap 1.620
set edge_margin 0.540
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set column [expr {6 * $macro_height + 5 * $macro_gap + 2 * $edge_margin}]
set core_height [expr {ceil($column / $row_height) * $row_height}]

# core width from the starting utilization
set utilization 0.56
set core_width [expr {ceil($netlist_area / $utilization / $core_height / $site_width) * $site_width}]
puts [format "floorplan: %.0f um2 of cells and macros, core %.3f x %.3f um, utilization %.1f%%" \
  $netlist_area $core_width $core_height [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]

# one row of margin north and south keeps the edge rails and their vias inside the die
set die_margin $row_height
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $die_margin $core_width [expr {$core_height + $die_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro column
# ordered north to south by lane, banks alternating, so that each lane's bank mux sits by its two macros
set ranked {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {_b(\d+)_l(\d+)} $name -> bank lane]} {
    error "no bank and lane index in macro name $name"
  }
  lappend ranked [list [expr {$lane * 2 + $bank}] $name]
}
set slot 0
foreach entry [lsort -integer -index 0 $ranked] {
  set y [expr {$die_margin + $core_height - $edge_margin - $macro_height - $slot * ($macro_height + $macro_gap)}]
  set y [expr {floor($y / $row_height) * $row_height}]
  place_macro -macro_name [lindex $entry 1] -location [list 0 $y] -orientation MY
  puts "macro [lindex $entry 1] at y $y"
  incr slot
}

# keep-out east of the column
# a hard blockage keeps cells off the macro pins, a soft one leaves room for the hold buffers on their inputs
set column_east [expr {$macro_width + 0.540}]
set blockage [odb::dbBlockage_create $block 0 0 [expr {round($column_east * $dbu)}] [expr {round($die_height * $dbu)}]]
set soft [odb::dbBlockage_create $block [expr {round($column_east * $dbu)}] 0 \
  [expr {round(($column_east + 2.160) * $dbu)}] [expr {round($die_height * $dbu)}]]
$soft setSoft

# macros fixed
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

write_db $::env(STAGE_OUT)
