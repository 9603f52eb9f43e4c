# tile clock pins balanced on the extracted wires
# the tree stage pads each tile's feed on estimated wires, and the sixth build's routed feeds came apart by 66 ps:
# the four feed chains' long stages took 6 to 18 fF of routed wire each, where the estimate gave all of them
# about 11, so u_tile_nw was clocked 46 ps after the others and its cfg_clearing budget was broken
# (runs/sixth_build_third_eco.rst); pad buffers beside each tile pin are taken out or added here until every
# pin lies within half a pad of one target
source $::env(PROJECT_DIR)/flow/scripts/top_clock_report.tcl

set tile_clock_tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rcc_tile"} {
    lappend tile_clock_tiles [$inst getName]
  }
}
if {![llength $tile_clock_tiles]} {
  error "eco: no rcc_tile instance to balance"
}
set tile_clock_pad BUFx4_ASAP7_75t_L
# a BUFx4 pad takes 22.6 to 23.4 ps at SS on the extracted sixth build
set tile_clock_step 23.0

proc tile_clock_latency {name} {
  return [dict get [capture_latency [macro_inputs $name] slow] $name]
}

# pad buffers of one tile, from the chain's start to the tile pin
proc tile_clock_pads {name} {
  set block [ord::get_db_block]
  set pads {}
  set net [[[$block findInst $name] findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_${name}_pad_* [[$driver getInst] getName]]} break
    set pads [linsert $pads 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $pads
}

# the first pad out of the chain: its loads go to its input net, whose wire is taken off
proc tile_clock_remove {name} {
  set pad [lindex [tile_clock_pads $name] 0]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

# one more pad ahead of the tile pin, beside the pin net's driver
proc tile_clock_add {name} {
  set block [ord::get_db_block]
  set pin [[$block findInst $name] findITerm clk]
  set net [$pin getNet]
  set index 0
  while {[$block findInst clkbuf_${name}_pad_$index] ne "NULL" || [$block findNet clknet_${name}_pad_$index] ne "NULL"} {
    incr index
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::tile_clock_pad] clkbuf_${name}_pad_$index]
  set output [odb::dbNet_create $block clknet_${name}_pad_$index]
  $output setSigType CLOCK
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $pad setLocation [expr {$x + 1000}] $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $output
  $pin disconnect
  $pin connect $output
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# target: the facing registers' mean less the tile's own tree, as the tree stage aims, but no earlier than the
# latest pin can reach with its pads taken out
set pins [macro_inputs $tile_clock_tiles]
set facing_registers [concat \
  [register_inputs_after [get_pins -of_objects [get_cells $tile_clock_tiles] -filter "direction == output"]] \
  [register_inputs_before $pins]]
set facing [lindex [latency_summary [capture_latency $facing_registers slow]] 3]
set own [macro_latency rcc_tile slow]
set tile_clock_target [expr {$facing - $own}]
set tile_clock_before [dict create]
foreach name $tile_clock_tiles {
  set latency [tile_clock_latency $name]
  set pads [llength [tile_clock_pads $name]]
  dict set tile_clock_before $name [list $latency $pads]
  set tile_clock_target [expr {max($tile_clock_target, $latency - $pads * $tile_clock_step)}]
}
set clock_moves 0
dict for {name entry} $tile_clock_before {
  lassign $entry latency pads
  puts [format "eco: %s clock pin at %.1f ps behind %d pads" $name $latency $pads]
  if {abs($latency - $tile_clock_target) > $tile_clock_step / 2.0} {
    incr clock_moves
  }
}
puts [format "eco: tile clock pins aimed at %.1f ps (facing registers %.1f ps, tile's own tree %.1f ps), %d to move" \
  $tile_clock_target $facing $own $clock_moves]

proc balance_tile_clocks {} {
  balance_port_gates
  foreach name $::tile_clock_tiles {
    set removed 0
    set added 0
    for {set round 0} {$round < 20} {incr round} {
      set latency [tile_clock_latency $name]
      if {abs($latency - $::tile_clock_target) <= $::tile_clock_step / 2.0} break
      if {$latency > $::tile_clock_target} {
        # a chain that has gained a pad here never loses one again, so the loop ends
        if {$added || ![llength [tile_clock_pads $name]]} break
        tile_clock_remove $name
        incr removed
      } else {
        if {$removed} break
        tile_clock_add $name
        incr added
      }
    }
    puts [format "eco: %s clock pin at %.1f ps after %d pads taken out and %d added" \
      $name [tile_clock_latency $name] $removed $added]
  }
  widen_clock_nets
}

# long clock leaves
# sign-off bounds clock slew at 60 ps at TT; the tree stage's copies of port leaves stand beside their driver and
# reach groups up to 72 um away, whose slew is set by the wire and is only 1.07 times higher at SS than at TT
# (clknet_far_24, 83.5 against 78.4 ps in the second release run's sixth attempt), so the ECO's threshold swap
# does not mend it; such a leaf is routed again at three times the width and twice the spacing on M4 to M7, which
# keeps its cells; the kit forbids a width of an even multiple of the minimum on these layers (M4.W.3 to M7.W.3)
set wide_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isSequential]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 64.0} {
    lappend wide_clock_nets [format "%s %.1f ps" [$net getName] $worst]
  }
}
puts "eco: [llength $wide_clock_nets] clock leaves over 64 ps at SS routed wide: [join $wide_clock_nets {, }]"
incr clock_moves [llength $wide_clock_nets]

proc widen_clock_nets {} {
  if {![llength $::wide_clock_nets]} return
  set block [ord::get_db_block]
  create_ndr -name clock_wide -width {M4:M7 *3} -spacing {M4:M7 *2}
  foreach entry $::wide_clock_nets {
    set net [$block findNet [lindex $entry 0]]
    assign_ndr -ndr clock_wide -net [$net getName]
    # the incremental global route gives new guides only to a net whose connections change
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# host port registers against the mean clock arrival
# sign-off holds every register on a host port path within 5% of the period (58.8 ps) of the mean clock arrival
# of all registers at SS; all but a few of them lie behind the merger's and the decoder's clock gates, whose
# trees the tree stage balances by stage count only, and in the second release run's seventh attempt the gates
# of host_evt_data and of one merger source clocked their registers up to 86 ps ahead of that mean; pads ahead of
# such a gate's clock pin move its whole tree, as at the tile clock pins
# arrivals are the late ones at SS, taken back by the 5% late derate to the midway figure that sign-off reads
set port_gate_guard 10.0
set port_gate_limit [expr {0.05 * 1176.0 - $port_gate_guard}]

proc register_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk]] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {!(abs($arrival) < 1e15)} continue
    set sum [expr {$sum + $arrival / 1.05}]
    incr count
  }
  return [expr {$sum / $count}]
}

# the clock gate whose tree clocks a register, or the empty string
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![string match BUF* $master] || [[$cell findITerm A] getNet] eq "NULL"} break
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# {gate {clock pins}} of the host port registers behind clock gates
proc port_gate_groups {} {
  set groups [dict create]
  set seen [dict create]
  foreach pin [concat [register_inputs_after [get_ports -filter "direction == input" host_*]] \
                 [register_inputs_before [get_ports -filter "direction == output" host_*]]] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] eq "NULL"} continue
    set gate [clock_gate_of $inst]
    if {$gate ne ""} {
      dict lappend groups $gate [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
  return $groups
}

proc port_gate_range {pins} {
  set arrivals [lmap pin $pins {register_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set port_gate_mean [mean_register_arrival]
set port_gates_early 0
dict for {gate pins} [port_gate_groups] {
  lassign [port_gate_range $pins] low high
  if {$low < $port_gate_mean - $port_gate_limit} {
    puts [format "eco: clock gate %s, %d host port registers at %.1f to %.1f ps against a mean of %.1f ps" \
      $gate [llength $pins] $low $high $port_gate_mean]
    incr port_gates_early
  }
}
puts "eco: $port_gates_early clock gates of host port registers too early"
incr clock_moves $port_gates_early

# one pad ahead of a gate's clock pin, beside the gate
proc port_gate_add {gate} {
  set block [ord::get_db_block]
  set pin [[$block findInst $gate] findITerm CLK]
  set net [$pin getNet]
  set index 0
  while {[$block findInst clkbuf_${gate}_pad_$index] ne "NULL" || [$block findNet clknet_${gate}_pad_$index] ne "NULL"} {
    incr index
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::tile_clock_pad] clkbuf_${gate}_pad_$index]
  set output [odb::dbNet_create $block clknet_${gate}_pad_$index]
  $output setSigType CLOCK
  lassign [[$block findInst $gate] getLocation] x y
  $pad setLocation [expr {$x - 1000}] $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $output
  $pin disconnect
  $pin connect $output
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc balance_port_gates {} {
  set low_bound [expr {$::port_gate_mean - $::port_gate_limit}]
  set high_bound [expr {$::port_gate_mean + $::port_gate_limit}]
  dict for {gate pins} [port_gate_groups] {
    set added 0
    for {set round 0} {$round < 6} {incr round} {
      lassign [port_gate_range $pins] low high
      if {$low >= $low_bound || $high + $::tile_clock_step > $high_bound} break
      port_gate_add $gate
      incr added
    }
    if {$added} {
      lassign [port_gate_range $pins] low high
      puts [format "eco: clock gate %s, %d pads added, host port registers at %.1f to %.1f ps" $gate $added $low $high]
    }
  }
}
