read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# constraints
# any warning while the SDC is read, such as a name that matches nothing, stops the flow
sta::redirect_string_begin
set failed [catch {read_sdc $::env(PROJECT_DIR)/flow/rcc_top.func.sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  error "read_sdc: $message"
}
if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_log line]} {
  error "read_sdc: $line"
}

# wire models
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7

# first stations under their phy pins
# the placer's fence regions diverge on this band (GPL-0305), so the stations are dealt into the band's
# top rows in pin order and held there through global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy [$block findInst u_phy]
set band_top [expr {[[$phy getBBox] yMin] - round(5.0 * $dbu)}]
set band_rows 24
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
  expr {[[$row getBBox] yMax] <= $band_top ? [list [[$row getBBox] yMin] $row] : [continue]}
}]]
set rows [lrange $rows 0 [expr {$band_rows - 1}]]
set site [[[lindex $rows 0 1] getSite] getWidth]
# the framing flops have their reset gate between them and the phy, so the search goes one cell back
proc phy_pin_x {inst phy depth} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $phy} {
        return [[$other getBBox] xCenter]
      }
      if {$depth > 0 && [$other isOutputSignal]} {
        set x [phy_pin_x [$other getInst] $phy [expr {$depth - 1}]]
        if {$x ne ""} {
          return $x
        }
      }
    }
  }
  return ""
}
set stations {}
foreach inst [$block getInsts] {
  if {![regexp {^gen_bus\\?\[\d\\?\]\.u_s1\.} [$inst getName]]} continue
  set target [phy_pin_x $inst $phy 1]
  if {$target eq ""} {
    error "station cell [$inst getName] is not fed by the phy"
  }
  lappend stations [list $target $inst]
}
set next_free [lrepeat $band_rows 0]
set index 0
foreach entry [lsort -integer -index 0 $stations] {
  lassign $entry target inst
  set slot [expr {$index % $band_rows}]
  lassign [lindex $rows $slot] y row
  set width [[$inst getMaster] getWidth]
  set x [expr {max($target - $width / 2, [lindex $next_free $slot])}]
  set x [expr {($x + $site - 1) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lset next_free $slot [expr {$x + $width}]
  incr index
}
puts "station band: $index cells in $band_rows rows"

# second stations beside their own tile's receive pins
# a station between two long two-pin nets costs the placer the same anywhere on the line from S1 to its pin,
# and one left beside the north tiles drove a south tile's pin over 200 um of unbuffered wire; each cell that
# drives a receive pin (the station flop and its output inverter) is dealt into the rows at its pin's height,
# in a column outward from the tile's edge, so that the long run is S1 to S2, which repair buffers
set column_width [expr {round(6.0 * $dbu)}]
set edge_gap [expr {round(0.5 * $dbu)}]
set spine_rows [lsort -integer -unique -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
proc pin_drivers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set cells [list $inst]
  if {$depth > 0 && ![[$inst getMaster] isSequential]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend cells {*}[pin_drivers $input [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}
# a cell whose output goes to one pin alone, such as a station flop's output inverter
proc sole_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[llength [[$iterm getNet] getITerms]] == 2}]
    }
  }
  return 0
}
set placed_s2 [dict create]
foreach name {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {
  set tile [$block findInst $name]
  set tile_box [$tile getBBox]
  set west [expr {[$tile_box xMin] + [$tile_box xMax] < [[$block getDieArea] xMax]}]
  set pins {}
  foreach iterm [$tile getITerms] {
    if {![regexp {^rx[01]_} [[$iterm getMTerm] getName]]} continue
    set pin_box [$iterm getBBox]
    lappend pins [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $iterm]
  }
  set next_free [dict create]
  set count 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry pin_y iterm
    foreach inst [pin_drivers $iterm 1] {
      if {[dict exists $placed_s2 [$inst getName]]} continue
      if {![regexp {^gen_bus\\?\[\d\\?\]\.u_s2\.} [$inst getName]] && ![sole_load $inst]} continue
      set width [[$inst getMaster] getWidth]
      set home [lsearch -integer -index 0 -bisect $spine_rows $pin_y]
      set done 0
      for {set step 0} {$step < 40 && !$done} {incr step} {
        set slot [expr {$home + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        if {$slot < 0 || $slot >= [llength $spine_rows]} continue
        lassign [lindex $spine_rows $slot] y row
        set used [expr {[dict exists $next_free $slot] ? [dict get $next_free $slot] : 0}]
        if {$used + $width > $column_width} continue
        if {$west} {
          set x [expr {[$tile_box xMax] + $edge_gap + $used}]
          set x [expr {($x + $site - 1) / $site * $site}]
        } else {
          set x [expr {[$tile_box xMin] - $edge_gap - $used - $width}]
          set x [expr {$x / $site * $site}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set next_free $slot [expr {$used + $width + $site}]
        dict set placed_s2 [$inst getName] 1
        set done 1
      }
      if {!$done} {
        error "no room for [$inst getName] beside $name at y [expr {$pin_y / double($dbu)}] um"
      }
      incr count
    }
  }
  puts "second stations: $count cells beside $name"
}

# global placement
# timing-driven, because host_evt_ready reaches every skid buffer's head register through the grant with only
# 530 ps of the period left; placed by wire length alone, the grant logic sat 210 um up the spine by the north
# tiles' head registers, and that path missed by 77 ps after the tree
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
foreach entry $stations {
  [lindex $entry 1] setPlacementStatus PLACED
}
foreach name [dict keys $placed_s2] {
  [$block findInst $name] setPlacementStatus PLACED
}
write_db $::env(BUILD_DIR)/global_place.odb

# scan chains through the tiles
source $::env(PROJECT_DIR)/flow/scripts/top_scan_stitch.tcl
write_db $::env(BUILD_DIR)/scan_stitch.odb

# every endpoint constrained, checked once the chains are in
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked paths"
}

# repair
estimate_parasitics -placement
buffer_ports
# the S1 to S2 runs are buffered here, at most 130 um a stage, as at global route
repair_design -max_wire_length 130
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

# supplies of the added cells
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are on no net after repair"
}

# slack and size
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
