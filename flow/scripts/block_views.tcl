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

# budget view for the next level's implementation, where the tile's own view would let the top use up the
# tile's slack at its pins. Each budgeted arc is moved to its budget where that is tighter, at the corner that
# judges it: setup and the latest output at ss, hold and the earliest output at ff. The budgets count from the
# tile's mean register clock latency, and the view keeps a margin for the few picoseconds between this session
# and flat timing.
if {[info exists ::env(VIEW_BUDGETS)] && $::env(VIEW_BUDGETS) ne "" && $corner in {ss ff}} {
  source $::env(VIEW_BUDGETS)
  set period 1176.0
  set margin 10.0
  set load 5.0

  # mean register clock latency, macros left out
  set macros {}
  foreach library [get_libs *] {
    if {![string match asap7sc7p5t_* [get_name $library]]} {
      lappend macros {*}[lmap lib_cell [get_lib_cells [get_name $library]/*] {get_name $lib_cell}]
    }
  }
  sta::worst_slack -max
  set latencies {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {!(abs($early) < 1e15 && abs($late) < 1e15)} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  if {![llength $latencies]} {
    error "no register clock pin in $cell"
  }
  set latency [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
  puts "budget view $corner: mean register clock latency [format %.1f $latency] ps over [llength $latencies] registers"

  # the arc each group's budget sets, and the value it gives
  set targets [dict create]
  foreach {label direction patterns} $port_groups {
    if {$label in {scan_in scan_out}} continue
    lassign [dict get $tile_budgets $label] low high
    if {$direction eq "input" && $corner eq "ss"} {
      set value [expr {$period - [dict get $tile_uncertainty max] - $latency - $high + $margin}]
      dict set targets $label [list setup_rising $value]
    } elseif {$direction eq "input"} {
      set value [expr {$latency + $low - [dict get $tile_uncertainty min] + $margin}]
      dict set targets $label [list hold_rising $value]
    } elseif {$corner eq "ss"} {
      set value [expr {$latency + $period - [dict get $tile_uncertainty max] - $high + $margin}]
      dict set targets $label [list late $value]
    } else {
      set value [expr {$latency + [dict get $tile_uncertainty min] - $low - $margin}]
      dict set targets $label [list early $value]
    }
    puts "budget view $corner: $label $direction [lindex [dict get $targets $label] 0] [format %.1f $value] ps"
  }

  set stream [open $views/${cell}_$corner.lib]
  set lines [split [read $stream] \n]
  close $stream
  set written {}
  set pin ""
  set group ""
  set arc ""
  set index {}
  set moved 0
  foreach line $lines {
    if {[regexp {^library \((\S+)\)} $line -> name]} {
      set line "library (${cell}_budget_$corner) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set group ""
      set arc ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
      set group ""
    } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
      regsub {\[\d+\]$} $pin {} base
      foreach {label group_direction patterns} $port_groups {
        if {$group_direction ne $direction || ![dict exists $targets $label]} continue
        foreach pattern $patterns {
          if {[string match $pattern $base] || [string match $pattern $pin]} {
            set group $label
          }
        }
      }
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> arc]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {$group ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
      lassign [dict get $targets $group] kind value
      set values [split [string map {" " ""} $numbers] ,]
      set new ""
      if {$kind eq $arc && [llength $values] == 1} {
        set new [list [expr {max([lindex $values 0], $value)}]]
      } elseif {$kind in {late early} && $arc eq "rising_edge" && $table in {cell_rise cell_fall}} {
        # the table is shifted so that its delay at the tile's own output load meets the budget
        if {[llength $index] != [llength $values] || [llength $values] < 2} {
          error "$pin: $table has no load index"
        }
        set at [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
          set x0 [lindex $index [expr {$i - 1}]]
          set x1 [lindex $index $i]
          if {$load <= $x1 || $i == [llength $index] - 1} {
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            set at [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
            break
          }
        }
        set shift [expr {$kind eq "late" ? max(0.0, $value - $at) : min(0.0, $value - $at)}]
        set new [lmap number $values {expr {$number + $shift}}]
      }
      if {$new ne ""} {
        if {$new ne $values} {
          incr moved
        }
        set line "${indent}values(\"[join [lmap number $new {format %.5f $number}] ,]\");"
      }
    }
    lappend written $line
  }
  if {!$moved} {
    error "budget view $corner moved no arc"
  }
  set stream [open $views/${cell}_budget_$corner.lib w]
  puts -nonewline $stream [join $written \n]
  close $stream
  puts "budget view $corner: $moved tables moved to their budgets"
}
