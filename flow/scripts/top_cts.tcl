read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
source $::env(PROJECT_DIR)/flow/scripts/top_clock_report.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a clock buffer on the given net, placed at x y in microns, driving a new net
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [units $x] [units $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# one more buffer ahead of the loads on the given net, by default all of them
proc pad_buffer {name master net x y {loads {}}} {
  if {![llength $loads]} {
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
  }
  set output [clock_buffer $name $master $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# buffers added ahead of the loads of a net until the measured latency is within half a stage of the target;
# measure is a command that gives the latency
proc pad_chain {prefix net x y target measure} {
  set value [{*}$measure]
  set count 0
  set step 25.0
  while {$value < $target - $step / 2} {
    if {$count > 40} {
      error "$prefix: 40 buffers, latency $value ps for $target ps"
    }
    set before $value
    set added [expr {max(1, int(($target - $value) / $step))}]
    for {set i 0} {$i < $added} {incr i} {
      set net [pad_buffer ${prefix}_$count BUFx4_ASAP7_75t_L $net [expr {$x + 0.6 * ($count % 8)}] \
        [expr {$y - 0.27 * ($count / 8)}]]
      incr count
    }
    set value [{*}$measure]
    set step [expr {max(5.0, ($value - $before) / $added)}]
  }
  return [list $net $count $value]
}

# a far group of a net's loads behind two buffers, one beside the driver and one at the group
# a single buffer at the group left the leaf's own wire as long as before: one leaf beside u_tile_sw reached
# far groups 110 um north and south of it, and its slew at the S2 framing flops came to 136 ps at TT; a chain of
# repeaters 45 um apart mended the slew but clocked those groups up to 80 ps late and cost 30 ps of setup
proc far_feed {name net x0 y0 x y loads} {
  set near [clock_buffer ${name}_near BUFx8_ASAP7_75t_L $net [expr {$x0 + 1.0}] $y0]
  set far [clock_buffer $name BUFx4_ASAP7_75t_L $near $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far
  }
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# clock latency of one cell and the mean over several at the slow corner
proc latency {pins cell} {
  estimate_parasitics -placement
  return [dict get [capture_latency $pins slow] $cell]
}

proc mean_latency {pins} {
  estimate_parasitics -placement
  return [lindex [latency_summary [capture_latency $pins slow]] 3]
}

# a leaf net is driven by a tree buffer, clocks registers, and reaches the port through buffers alone
proc ungated_leaf {net root} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} {
    return 0
  }
  return [buffered_from $net $root]
}

proc buffered_from {net root} {
  set hops 0
  while {[$net getName] ne [$root getName]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [incr hops] > 80} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

# constraints, ideal clock
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl

# wire models
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7

# registers that face the tiles, and those behind the phy
set tiles {u_tile_nw u_tile_ne u_tile_sw u_tile_se}
set tile_inputs [macro_inputs $tiles]
set facing [concat \
  [register_inputs_after [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]] \
  [register_inputs_before $tile_inputs]]
set s1 [register_inputs_after [get_pins u_phy/ch*]]
set phy_inputs [macro_inputs u_phy]
puts "cts: [llength $facing] registers face the tiles, [llength $s1] take the phy's outputs"

# macro clock pins off the tree
# the tree builder puts the tiles and the phy on a macro tree of their own and pads the registers against
# the tiles' insertion delay with some 2,000 delay buffers, so the five pins wait off the net and are fed by hand
set clock_port [$block findBTerm clk]
foreach name [concat $tiles u_phy] {
  set iterm [[$block findInst $name] findITerm clk]
  if {[$iterm getNet] ne [$clock_port getNet]} {
    error "$name/clk is not on the clock port's net"
  }
  $iterm disconnect
}

# register tree
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -dont_use_dummy_load
set root [$clock_port getNet]

set port_x [expr {[microns [[$clock_port getBBox] xMin]] + 0.5}]
set port_y [expr {[microns [[$clock_port getBBox] yMax]] + 1.5}]

# root buffer at the port
# the port's own driver would otherwise carry the four tile feeds and the register tree
set root_loads [$root getITerms]
set trunk [clock_buffer clkbuf_root BUFx12_ASAP7_75t_L $root $port_x $port_y]
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $trunk
}

# constraints again on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/tile_pin_hold.tcl

# tile feeds
# each tile pin gets a chain of its own from the root buffer, up the spine beside the tile's edge,
# with a stage at most every 60 um
set stage_length 60.0
set feeds {}
foreach name $tiles {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [pin_xy $iterm] pin_x pin_y
  set column [expr {$pin_x < $port_x + 20.0 ? $pin_x + 2.0 : $pin_x - 2.0}]
  set run [expr {abs($column - $port_x)}]
  set length [expr {$run + abs($pin_y - $port_y)}]
  set stages [expr {max(1, int(ceil($length / $stage_length)))}]
  set net $trunk
  for {set stage 0} {$stage < $stages} {incr stage} {
    set walked [expr {$length * ($stage + 1) / double($stages) - 2.0}]
    if {$walked <= $run} {
      set x [expr {$port_x + ($column > $port_x ? $walked : -$walked)}]
      set y $port_y
    } else {
      set x $column
      set y [expr {$port_y + $walked - $run}]
    }
    set net [clock_buffer clkbuf_${name}_$stage BUFx12_ASAP7_75t_L $net $x $y]
  }
  $iterm connect $net
  dict set feeds $name [list $net $stages $pin_y $column]
}
set tile_own [macro_latency rcc_tile slow]
set registers [mean_latency $facing]
set fed [lmap name $tiles {latency [macro_inputs $name] $name}]
set latest [tcl::mathfunc::max {*}$fed]
puts [format "cts: %.1f ps inside the tile, facing registers at %.1f ps, tile pins fed at %.1f to %.1f ps" \
  $tile_own $registers [tcl::mathfunc::min {*}$fed] $latest]

# register tree delay
# a tile's registers see its pin latency plus its own tree, so the top's registers are clocked later by a chain
# ahead of their tree until the slowest tile feed plus that tree reaches them
set wanted [expr {$latest + $tile_own + 5.0}]
set delays 0
if {$registers < $wanted} {
  set loads [lmap iterm [$trunk getITerms] {
    expr {[string match clkbuf_u_tile_* [[$iterm getInst] getName]] || [$iterm isOutputSignal] ? [continue] : $iterm}
  }]
  set net [pad_buffer clkbuf_delay_first BUFx4_ASAP7_75t_L $trunk [expr {$port_x + 1.0}] [expr {$port_y + 1.0}] $loads]
  lassign [pad_chain clkbuf_delay $net [expr {$port_x + 1.0}] [expr {$port_y + 3.0}] $wanted [list mean_latency $facing]] \
    net delays registers
  incr delays
}
puts [format "cts: %d delay buffers ahead of the register tree, facing registers at %.1f ps" $delays $registers]

# tile pins padded to the facing registers less the tile's own tree
set target [expr {$registers - $tile_own}]
foreach name $tiles {
  lassign [dict get $feeds $name] net stages pin_y column
  lassign [pad_chain clkbuf_${name}_pad $net $column [expr {$pin_y - 1.0}] $target [list latency [macro_inputs $name] $name]] \
    net pads pin
  puts [format "cts: %s clock pin at %.1f ps after %d stages and %d pad buffers, aimed at %.1f ps" \
    $name $pin $stages $pads $target]
}

# phy clock pin behind the S1 registers
# the pin hangs on the parent of the ungated leaf nearest to it, behind buffers of its own that clock it
# about 100 ps after the mean S1 register at the slow corner
set phy_clock [[$block findInst u_phy] findITerm clk]
lassign [pin_xy $phy_clock] phy_x phy_y
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  if {[string match clknet_u_tile_* [$net getName]]} continue
  if {![ungated_leaf $net $root]} continue
  lassign [pin_xy [$net getFirstOutput]] x y
  set distance [expr {abs($x - $phy_x) + abs($y - $phy_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "the tree has no ungated leaf net"
}
set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
set halo_bottom [expr {[microns [[[$block findInst u_phy] getBBox] yMin]] - 5.0}]
set net [clock_buffer clkbuf_phy_first BUFx8_ASAP7_75t_L $parent $phy_x [expr {$halo_bottom - 1.0}]]
$phy_clock connect $net
set s1_mean [mean_latency $s1]
set phy_target [expr {$s1_mean + 100.0}]
lassign [pad_chain clkbuf_phy $net $phy_x [expr {$halo_bottom - 1.5}] $phy_target [list latency $phy_inputs u_phy]] \
  net pads phy_pin
puts [format "cts: phy clock pin at %.1f ps behind %s and %d buffers, S1 registers at %.1f ps, aimed at %.1f ps" \
  $phy_pin [[[$best getFirstOutput] getInst] getName] [expr {$pads + 1}] $s1_mean $phy_target]

# port registers and lockup latches on leaves of the balanced tree
# the tree builder hangs some lone sinks on a branch net or a long leaf, which clocks them a stage early,
# or a stage late once a far-sink buffer is added, and one host port register came 66.5 ps after the mean;
# each one on the ungated tree that hangs on no leaf is moved to the nearest leaf within 30 um that clocks
# fewer than 20 sinks, whose latency the tree has balanced; without those bounds one leaf took 30 of them
# and clocked them 233 ps after its parent at FF
set port_cells [dict create]
foreach pin [concat [register_inputs_after [get_ports -filter "direction == input" host_*]] \
               [register_inputs_before [get_ports -filter "direction == output" host_*]]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isSequential]} {
    dict set port_cells [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    dict set port_cells [$inst getName] 1
  }
}
set leaves {}
set leaf_loads [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  if {[string match clknet_u_tile_* [$net getName]] || [string match clknet_phy* [$net getName]]} continue
  if {![ungated_leaf $net $root]} continue
  lappend leaves [list {*}[pin_xy [$net getFirstOutput]] $net]
  dict set leaf_loads [$net getName] [expr {[$net getITermCount] - 1}]
}
set moved 0
set gated 0
set port_gates [dict create]
dict for {name -} $port_cells {
  set iterm [[$block findInst $name] findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name has no clock pin on a net"
  }
  set net [$iterm getNet]
  if {![buffered_from $net $root]} {
    # the gate that starts this branch
    for {set hops 0} {$hops < 20} {incr hops} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set gate [$driver getInst]
      if {[string match ICG* [[$gate getMaster] getName]]} {
        dict set port_gates [$gate getName] 1
        break
      }
      set input [$gate findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    incr gated
    continue
  }
  if {[dict exists $leaf_loads [$net getName]]} continue
  lassign [pin_xy $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > 30.0 || [dict get $leaf_loads [$leaf_net getName]] >= 20} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  $iterm disconnect
  $iterm connect $best
  dict incr leaf_loads [$best getName]
  incr moved
}
puts "cts: [dict size $port_cells] port registers and lockup latches, $moved moved to their nearest leaf, $gated behind [dict size $port_gates] gates"

# far sinks
# the tree builder joins lone registers along the tile edges (S2 controls, tile resets, lockup latches) into
# leaves up to 290 um long, whose slew at those registers reached 277 ps at TT against 60; each group of sinks
# that lies more than 50 um from its driver gets a buffer of its own beside it
# copies of the driver fed from its parent net instead loaded the parents, and host port skew rose from 92 to 143 ps,
# but a group that holds a port register or the gate of one keeps the stage count of its leaf that way: a
# buffer beneath the driver put the merger's head registers behind the gate _18610_ 79 ps after the port mean;
# such a copy stands beside the driver, since one placed at its group drew 160 um of wire onto the parent net
# and clocked its 15 other leaves up to 230 ps late at FF
set far 50.0
set cell 20.0
set sink_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] eq [$root getName]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sink_nets $net
      break
    }
  }
}
set far_groups 0
set far_copies 0
foreach net $sink_nets {
  lassign [pin_xy [$net getFirstOutput]] driver_x driver_y
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} continue
    lassign [pin_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} continue
    dict lappend groups "[expr {int($x / $cell)}] [expr {int($y / $cell)}]" $iterm
  }
  dict for {key loads} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [pin_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set driver [[$net getFirstOutput] getInst]
    set port_group 0
    foreach iterm $loads {
      set name [[$iterm getInst] getName]
      if {[dict exists $port_cells $name] || [dict exists $port_gates $name]} {
        set port_group 1
      }
    }
    if {$port_group && [string match BUF* [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] ne "NULL"} {
      lassign [pin_xy [$driver findITerm Y]] driver_x driver_y
      set copy [clock_buffer clkbuf_far_$far_groups [[$driver getMaster] getName] [[$driver findITerm A] getNet] \
        [expr {$driver_x + 1.0}] $driver_y]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy
      }
      incr far_copies
    } else {
      lassign [pin_xy [$net getFirstOutput]] driver_x driver_y
      far_feed clkbuf_far_$far_groups $net $driver_x $driver_y $x $y $loads
    }
    incr far_groups
  }
}
puts "cts: $far_groups groups of far sinks given a buffer of their own, $far_copies of them a copy of their driver"

# legalize the tree
detailed_placement
global_connect
estimate_parasitics -placement
puts [format "cts: before repair setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

# scan enable tree
# scan_en is held by case analysis in both modes, so repair_design would leave its loads on the port
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup, then hold at both corners
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# the platform bars the delay cells, which give a short path its hold with one cell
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

clock_report cts $reports
report_cts -out_file $reports/cts_tree.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/cts_paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/cts_hold_fast.txt
