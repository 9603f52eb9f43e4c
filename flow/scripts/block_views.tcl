read_db $::env(STAGE_IN)
set cell $::env(VIEW_CELL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# one corner a session, or every view gets the slow clock-to-output
set kit [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name date
    set file $lib_dir/asap7sc7p5t_${name}_${vt}_${kit}_nldm_$date
    if {![file exists $file]} {
      error "missing Liberty file $file"
    }
    read_liberty $file
  }
}
foreach file $::env(VIEW_MACRO_LIBS) {
  read_liberty $file
}

# the clock alone, with no driving cell, derate or case analysis
# a driving cell on clk would be counted into every arc, the next level applies its own derates to the view,
# and a free scan_en lets one view serve both modes
create_clock -name clk -period 1176.0 [get_ports clk]

# a routed block gives its arcs through the built tree and the extracted wires
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set_propagated_clock [get_clocks clk]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib

# supply pins as segments about 10 um long, one M8 strap pitch of the top, in this session only
# a solver that loads a block at the centre of each pin shape then spreads its current over the block
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set segment [expr {round(10.8 * $dbu)}]
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$y2 - $y1 <= $segment} continue
        odb::dbBox_destroy $box
        set count [expr {int(ceil(double($y2 - $y1) / $segment))}]
        for {set i 0} {$i < $count} {incr i} {
          set bottom [expr {$y1 + ($y2 - $y1) * $i / $count}]
          set top [expr {$y1 + ($y2 - $y1) * ($i + 1) / $count}]
          odb::dbBox_create $bpin $layer $x1 $bottom $x2 $top
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
}
