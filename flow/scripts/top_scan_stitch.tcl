set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10.0 * $dbu}]
set tiles {u_tile_nw u_tile_ne u_tile_sw u_tile_se}
set tile_chains 4
set clock [[$block findBTerm clk] getNet]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# the station band lies above the north tiles
set band_bottom 0
foreach name $tiles {
  set band_bottom [expr {max($band_bottom, [[[$block findInst $name] getBBox] yMax])}]
}

# top scan flops
set all {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend all [list [$box xMin] [$box yMax] $inst]
}

# chain ends
# the flop that drives scan_out is a port register, and flops behind a clock gate or in the station band were
# clocked up to 90 ps after the mean, so each chain ends on the ungated flop below the band nearest its port
set ends {}
set ends_used [dict create]
for {set chain 0} {$chain < [llength $tiles] * $tile_chains} {incr chain} {
  set port [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
  set best ""
  foreach entry $all {
    lassign $entry x y flop
    if {[dict exists $ends_used [$flop getName]] || [[$flop getBBox] yMin] >= $band_bottom} continue
    if {[[$flop findITerm CLK] getNet] ne $clock} continue
    # a synchronizer's first stage may drive its second stage alone
    if {[string match *first_stage* [$flop getName]]} continue
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated flop below the station band to end scan chain $chain"
  }
  dict set ends_used [$best getName] 1
  lappend ends $best
}
set all [lmap entry $all {expr {[dict exists $ends_used [[lindex $entry 2] getName]] ? [continue] : $entry}}]

# the other top flops are halved by height, then each half by x, so that every tile's four chains get
# an equal share of them, the north tiles the northern half
set all [lsort -integer -decreasing -index 1 $all]
set half [expr {[llength $all] / 2}]
set flops {}
foreach {north_south members} [list 0 [lrange $all 0 [expr {$half - 1}]] 2 [lrange $all $half end]] {
  set members [lsort -integer -index 0 $members]
  set middle [expr {[llength $members] / 2}]
  set index 0
  foreach entry $members {
    lassign $entry x y inst
    set tile [expr {$north_south + ($index < $middle ? 0 : 1)}]
    lappend flops [list $tile [expr {int(($y - 1) / $band)}] $x $inst]
    incr index
  }
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set stitched 0
for {set k 0} {$k < [llength $tiles]} {incr k} {
  set tile [$block findInst [lindex $tiles $k]]

  # snake through horizontal bands, north to south
  set walk {}
  set members [lsearch -all -inline -index 0 -integer $flops $k]
  foreach row [lsort -integer -decreasing -unique [lmap entry $members {lindex $entry 1}]] {
    set band_members [lsort -integer -index 2 [lsearch -all -inline -index 1 -integer $members $row]]
    if {$row % 2} {
      set band_members [lreverse $band_members]
    }
    lappend walk {*}$band_members
  }

  # every segment ends below the station band, since the band's flops are clocked about 90 ps after the mean
  # and the flop that drives scan_out is a port register
  set band_walk {}
  set rest_walk {}
  foreach entry $walk {
    if {[[[lindex $entry 3] getBBox] yMin] >= $band_bottom} {
      lappend band_walk $entry
    } else {
      lappend rest_walk $entry
    }
  }
  if {[llength $rest_walk] < $tile_chains} {
    error "[$tile getName]: [llength $rest_walk] top flops below the station band for $tile_chains chains"
  }
  # each segment takes an even share of the tile's flops and of its band flops, the rest from below the band
  set total [expr {[llength $band_walk] + [llength $rest_walk]}]
  set segments {}
  set band_start 0
  set rest_start 0
  for {set c 0} {$c < $tile_chains} {incr c} {
    set length [expr {($c + 1) * $total / $tile_chains - $c * $total / $tile_chains}]
    set band_end [expr {($c + 1) * [llength $band_walk] / $tile_chains}]
    set rest_end [expr {$rest_start + $length - ($band_end - $band_start)}]
    lappend segments [concat [lrange $band_walk $band_start [expr {$band_end - 1}]] \
      [lrange $rest_walk $rest_start [expr {$rest_end - 1}]]]
    set band_start $band_end
    set rest_start $rest_end
  }

  for {set c 0} {$c < $tile_chains} {incr c} {
    set chain [expr {$tile_chains * $k + $c}]
    set tile_out [$tile findITerm "scan_out\[$c\]"]
    set segment [concat [lindex $segments $c] [list [list $k 0 0 [lindex $ends $chain]]]]

    # the latch holds the data of the tile's flops, about 300 ps down their own tree, until clk falls,
    # so the top's first flop may be clocked up to half a period later without a hold miss
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect [net_of $block $tile_out "tile_scan_out_$chain"]
    [$lockup findITerm CLK] connect $clock
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$lockup findITerm Q] connect $net
    set pin [$tile_out getBBox]
    $lockup setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $lockup setPlacementStatus PLACED

    # top segment
    foreach entry $segment {
      set flop [lindex $entry 3]
      [$flop findITerm SI] connect $net
      set net [net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
      incr stitched
    }

    # the segment ends on the top's scan_out, whose constant driver goes
    set sink [$block findBTerm "scan_out\[$chain\]"]
    set tie [$sink getNet]
    $sink disconnect
    $sink connect $net
    if {$tie ne "NULL" && [$tie getBTermCount] == 0 && [$tie getITermCount] == 1} {
      set driver [lindex [$tie getITerms] 0]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie
    }
    puts "scan chain $chain: [$tile getName] chain $c, then [llength $segment] top flops"
  }
}
if {$stitched != [llength $flops] + [llength $ends]} {
  error "stitched $stitched of [expr {[llength $flops] + [llength $ends]}] top flops"
}
