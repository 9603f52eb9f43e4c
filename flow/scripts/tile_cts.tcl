read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# constraints, ideal clock
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl

# wire models
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M2-M6

# context macros off the tree
# the tree builder would give the macros a tree of their own, clocked well ahead of the flops,
# so their clock pins wait off the net and join the register tree once it is built
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
if {![llength $macro_pins]} {
  error "no macro clock pin found"
}
puts "cts: [llength $macro_pins] macro clock pins set aside"

# register tree
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -dont_use_dummy_load

# a leaf net is driven by a tree buffer, clocks registers, and reaches the root through buffers alone
proc ungated_leaf {net root} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} { return 0 }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} { return 0 }
  set hops 0
  while {[$net getName] ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [incr hops] > 30} {
      return 0
    }
    set net [[$driver getInst] findITerm A]
    set net [$net getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}

# macros beside the nearest ungated leaf
# each macro gets a leaf buffer of its own on the parent of the nearest register leaf, so that its pins
# neither load nor stretch that leaf's wire and see the same number of stages as the flops
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  if {[ungated_leaf $net clk]} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  error "the tree has no ungated leaf net"
}
set macros {}
foreach pair $macro_pins {
  dict lappend macros [[lindex $pair 0] getInst] [lindex $pair 0]
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {inst iterms} $macros {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s" [$inst getName] [$buffer getName] [[[$best getFirstOutput] getInst] getName]]
  incr index
}

# long leaves split in two
# the builder's clusters can exceed their diameter: one leaf of 20 registers spanned 80 um of height, from the
# QP map to the event counters, and its slew at TT stayed at 60.9 ps against 60 with an SLVT driver; each leaf
# whose sinks span more than 50 um is cut at the median of its longer side, and the half farther from the driver
# gets a copy of the driver at its centre, fed from the same parent, so both halves keep the leaf's stage count
set dbu [$block getDbUnitsPerMicron]
set span_limit 50.0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} continue
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
  }
  if {!$registers || [llength $sinks] < 4} continue
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span_limit} continue
  set sorted [lsort -real -index [expr {$height > $width ? 1 : 0}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set centres {}
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_x [expr {double($driver_x) / $dbu}]
  set driver_y [expr {double($driver_y) / $dbu}]
  set distances [lmap centre $centres {
    expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}
  }]
  set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  lassign [lindex $centres $far] x y
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_split_$split]
  set copy_net [odb::dbNet_create $block clknet_split_$split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach sink [lindex $groups $far] {
    [lindex $sink 2] disconnect
    [lindex $sink 2] connect $copy_net
  }
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s split, %d sinks over %.1f x %.1f um, %d moved to %s at (%.1f, %.1f)" \
    [$net getName] [llength $sinks] $width $height [llength [lindex $groups $far]] [$copy getName] $x $y]
  incr split
}
puts "cts: $split long leaves split"

# legalize the tree
estimate_parasitics -placement
detailed_placement
global_connect

# constraints again on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
estimate_parasitics -placement
puts [format "cts: before repair setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

# scan enable tree
# scan_en is held by case analysis in both modes, so repair_design would leave its 9,000 loads on the port
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup, then hold at both corners
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# hold on the scan hops
# a scan input needs about 50 ps more than a neighbour's clock-to-output at the fast corner, so nearly every
# short hop needs delay; the delay cells, which the platform bars elsewhere, give it with one cell a hop
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 40 -verbose
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect

# tree and slack
estimate_parasitics -placement
puts [format "cts: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
report_design_area
write_db $::env(STAGE_OUT)

source $::env(PROJECT_DIR)/flow/scripts/tile_clock_report.tcl
clock_report cts $reports
report_cts -out_file $reports/cts_tree.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/cts_paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/cts_hold_fast.txt
