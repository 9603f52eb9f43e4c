# clock latency at the cells whose pins are checked against clk at one corner, midway between the late clock
# of a hold check and the early clock of a setup check, so that the derates cancel
proc capture_latency {pins corner} {
  set latency {}
  if {![llength $pins]} {
    return $latency
  }
  set sides {}
  foreach side {max min} {
    foreach end [find_timing_paths -to $pins -corner $corner -path_delay $side \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![$end is_check]} continue
      dict lappend sides [get_full_name [get_cells -of_objects [$end pin]]] [sta::time_sta_ui [$end target_clk_delay]]
    }
  }
  dict for {cell values} $sides {
    dict set latency $cell [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $latency
}

proc latency_summary {latency} {
  set values [dict values $latency]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean]
}

# data inputs of the registers behind the given sources, clock gates left out
proc register_inputs_after {sources} {
  set inputs {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    if {[get_property $pin direction] ne "input"} continue
    lappend inputs $pin
  }
  return $inputs
}

# data inputs of the registers ahead of the given sinks
proc register_inputs_before {sinks} {
  set inputs {}
  foreach start [get_fanin -to $sinks -startpoints_only -flat] {
    if {[$start is_top_level_port]} continue
    set cell [get_cells -of_objects $start]
    if {[get_property $cell is_macro]} continue
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {![llength $pin]} continue
    lappend inputs $pin
  }
  return $inputs
}

# data inputs of the given macros
proc macro_inputs {cells} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $cells] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  return $inputs
}

# a macro's own clock latency, the middle of the Liberty clock tree paths of its clock pin
proc macro_latency {cell corner} {
  foreach file $::env(MACRO_LIBS_[string toupper $corner]) {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text]} continue
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
      error "$file: no time unit of 1ps or 1ns"
    }
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} {
      error "$file: $cell has no clk pin"
    }
    set start [lindex $found 1]
    set end [string first "pin(" $text $start]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE\s*;\s*cell_rise\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}]
      if {![regexp -indices -start $start $pattern $text match value] || ($end >= 0 && [lindex $match 0] > $end)} {
        error "$file: $cell/clk has no $type"
      }
      lappend values [string range $text {*}$value]
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    return [expr {$scale * ([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "no Liberty view of $cell at $corner"
}

# registers behind the host ports, the tile clock pins against the registers that face them,
# and the phy clock pin against its S1 registers, at each corner
# the phy launches 420 ps after its clock pin at the slow corner and holds 80 ps at the fast one,
# so its pin must lie between 35 ps ahead of the S1 registers and 550 ps after them
proc clock_report {stage reports} {
  set tiles {u_tile_nw u_tile_ne u_tile_sw u_tile_se}
  set host_inputs [get_ports -filter "direction == input" host_*]
  set host_outputs [get_ports -filter "direction == output" host_*]
  set host_registers [concat [register_inputs_after $host_inputs] [register_inputs_before $host_outputs]]
  set tile_pins [macro_inputs $tiles]
  set tile_registers [concat [register_inputs_after [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]] \
                        [register_inputs_before $tile_pins]]
  set s1_registers [register_inputs_after [get_pins u_phy/ch*]]
  set phy_pins [macro_inputs u_phy]
  if {![llength $host_registers] || ![llength $tile_registers] || ![llength $s1_registers]} {
    error "clock report: no host, tile or S1 registers found"
  }

  set out [open $reports/${stage}_clock.txt w]
  set broken {}
  foreach corner {slow fast} {
    lassign [latency_summary [capture_latency $host_registers $corner]] count low high mean
    set line [format "%s: host port registers at %s: %d, insertion delay %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $stage $corner $count $low $high $mean [expr {$high - $low}]]
    puts $line
    puts $out $line

    lassign [latency_summary [capture_latency $tile_registers $corner]] count low high facing
    set inside [macro_latency rcc_tile $corner]
    set pins [capture_latency $tile_pins $corner]
    if {[dict size $pins] != [llength $tiles]} {
      error "clock report: [dict size $pins] of [llength $tiles] tile clock pins timed at $corner"
    }
    lassign [latency_summary $pins] - pin_low pin_high pin_mean
    set line [format "%s: tile clock pins at %s: %.1f to %.1f ps, skew %.1f ps, with the tile's own %.1f ps at %.1f ps against %.1f ps at the %d facing registers (%.1f to %.1f)" \
      $stage $corner $pin_low $pin_high [expr {$pin_high - $pin_low}] $inside [expr {$pin_mean + $inside}] $facing \
      $count $low $high]
    puts $line
    puts $out $line

    lassign [latency_summary [capture_latency $s1_registers $corner]] count low high mean
    set phy [capture_latency $phy_pins $corner]
    if {![dict size $phy]} {
      error "clock report: the phy clock pin is not timed at $corner"
    }
    set pin [lindex [dict values $phy] 0]
    set line [format "%s: phy clock at %s: pin %.1f ps, %d S1 registers %.1f to %.1f ps (mean %.1f), difference %.1f ps (%.1f to %.1f)" \
      $stage $corner $pin $count $low $high $mean [expr {$pin - $mean}] [expr {$pin - $high}] [expr {$pin - $low}]]
    puts $line
    puts $out $line
    if {$pin - $high < -35.0 || $pin - $low > 550.0} {
      lappend broken $corner
    }
  }
  foreach corner {slow fast} {
    puts $out "all registers at $corner"
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -include_internal_latency
    puts $out [sta::redirect_string_end]
  }
  close $out
  if {[llength $broken]} {
    error "clock report: the phy clock pin is outside -35 to +550 ps of its S1 registers at [join $broken { and }]"
  }
}
