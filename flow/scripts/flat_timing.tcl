set corner $::env(CORNER)
set mode $::env(MODE)
set check [dict get {slow max fast min} $corner]
set kit [dict get {slow SS fast FF} $corner]
set view [dict get {slow ss fast ff} $corner]
set allow_unannotated [expr {[info exists ::env(ALLOW_UNANNOTATED)] && $::env(ALLOW_UNANNOTATED) eq "1"}]
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/${mode}_$corner.txt w]

set figures [dict create mode $mode corner $corner check [dict get {max setup min hold} $check]]
set failures {}
set start [clock seconds]

# window of the phy clock pin against the first stations, from the specification (PHY clock window)
set window {-35.0 550.0}
set tiles {u_tile_nw u_tile_ne u_tile_sw u_tile_se}

source $::env(PROJECT_DIR)/flow/scripts/tile_budgets.tcl

proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set log [sta::redirect_string_end]
  puts -nonewline $::report $log
  if {$failed} {
    error "[lindex $args 0]: $message"
  }
  return $log
}

proc owner {pin} {
  set head [lindex [split $pin /] 0]
  return [expr {$head in $::tiles ? $head : "top"}]
}

proc ps {value} {
  return [format %.1f $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {part {clock pin {latency rise}}}: each register's latency at its active edge and at the rising edge, midway
# between early and late. Macros are left out, as at_mean_arrival leaves out blocks.
proc register_latencies {clock} {
  set clock [get_clocks $clock]
  set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
  sta::worst_slack -max
  set found [dict create]
  foreach {edge offset} [list rise 0.0 fall $fall] {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} continue
      set latencies {}
      foreach pin_edge [list $edge rise] {
        set early [get_property $pin arrival_min_$pin_edge]
        set late [get_property $pin arrival_max_$pin_edge]
        lappend latencies [expr {abs($early) < 1e15 && abs($late) < 1e15 ? ($early + $late) / 2.0 : ""}]
      }
      lassign $latencies latency rise
      if {$latency eq ""} continue
      set name [get_full_name $pin]
      dict set found [owner $name] $name [list [expr {$latency - $offset}] $rise]
    }
  }
  return $found
}

# host port reference, which the top's constraints take in place of at_mean_arrival.
# Here every tile register counts too and would move the mean by the tiles' insertion delay, so the reference is
# the one of the top's own sign-off: the top register whose rising clock edge comes nearest the top registers' mean.
proc flat_host_reference {clock} {
  if {$::ideal_clocks} {
    return [at_mean_arrival $clock]
  }
  set latencies [register_latencies $clock]
  if {![dict exists $latencies top]} {
    error "no top register has a clock arrival"
  }
  set top [dict get $latencies top]
  set average [mean [lmap {pin entry} $top {lindex $entry 0}]]
  set chosen ""
  foreach name [lsort [dict keys $top]] {
    set rise [lindex [dict get $top $name] 1]
    if {$rise eq ""} continue
    set off [expr {abs($rise - $average)}]
    if {$chosen eq "" || $off < $nearest} {
      set chosen $name
      set nearest $off
    }
  }
  if {$chosen eq ""} {
    error "no top register sees a rising edge of $clock"
  }
  set every {}
  dict for {part pins} $latencies {
    lappend every {*}[lmap {pin entry} $pins {lindex $entry 0}]
  }
  set ::host_reference [dict create pin $chosen latency [lindex [dict get $top $chosen] 1] mean $average \
    registers [dict size $top] every_mean [mean $every] every [llength $every]]
  return [list -clock $clock -reference_pin [get_pins $chosen]]
}

# {arrival required slack} of a pin, the worst over its constrained paths, or empty if it has none
proc pin_times {pin side} {
  set arrivals {}
  set requireds {}
  set slacks {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set required [sta::time_sta_ui [$path required]]
      if {!(abs($required) < 1e15)} continue
      lappend requireds $required
      lappend arrivals [sta::time_sta_ui [$path arrival]]
      lappend slacks [sta::time_sta_ui [$path slack]]
    }
    $paths finish
  }
  if {![llength $slacks]} {
    return {}
  }
  set other [dict get {max min min max} $side]
  return [list [tcl::mathfunc::$side {*}$arrivals] [tcl::mathfunc::$other {*}$requireds] [tcl::mathfunc::min {*}$slacks]]
}

set failed [catch {
  # inputs
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set libraries {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] name date
      lappend libraries $lib_dir/asap7sc7p5t_${name}_${vt}_${kit}_nldm_$date
    }
  }
  lappend libraries $lib_dir/fakeregfile_128x64.lib
  lappend libraries $::env(PROJECT_DIR)/views/hdr_rx_phy_$view.lib
  set missing [lmap file $libraries {expr {[file readable $file] ? [continue] : $file}}]
  foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
    set file $::env($name)
    if {$allow_unannotated && $name in {TOP_SPEF TILE_SPEF} && $file eq ""} continue
    if {$file eq "" || ![file readable $file]} {
      lappend missing "$file ($name)"
    }
  }
  if {[llength $missing]} {
    error "missing [join $missing {, }]"
  }

  puts $report "flat timing of rcc_top, mode $mode, corner $corner"
  foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
    puts $report "[string tolower $name] $::env($name)"
  }
  puts $report ""

  # libraries
  # the kit's own files give one known warning on outputs of its SIMPLE cells, so only errors stop here
  foreach file $libraries {
    if {![llength [read_liberty $file]]} {
      error "read_liberty $file read no library"
    }
  }

  # macros, the cells of every library besides the kit's standard cells
  set macros {}
  foreach library [get_libs *] {
    if {![string match asap7sc7p5t_* [get_name $library]]} {
      lappend macros {*}[lmap cell [get_lib_cells [get_name $library]/*] {get_name $cell}]
    }
  }
  foreach cell {fakeregfile_128x64 hdr_rx_phy} {
    if {$cell ni $macros} {
      error "no macro $cell among the libraries read"
    }
  }

  # netlists
  # physical cells (taps, fill) have no Liberty and no connection, so they become empty black boxes;
  # any other missing module would leave its paths untimed
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  set log [captured link_design rcc_top]
  if {![sta::network_is_linked]} {
    error "link_design rcc_top failed"
  }
  foreach {line module} [regexp -all -inline {module (\S+) not found} $log] {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
    if {[llength [get_pins -quiet -of_objects $cells]]} {
      error "module $module has no Liberty and is connected"
    }
  }
  foreach tile $tiles {
    if {[get_property [get_cells $tile] ref_name] ne "rcc_tile"} {
      error "$tile is not an rcc_tile"
    }
  }

  # parasitics
  if {$::env(TOP_SPEF) ne ""} {
    set log [captured read_spef $::env(TOP_SPEF)]
    if {[regexp -line {^.*(Warning|Error).*$} $log line]} {
      error "read_spef $::env(TOP_SPEF): $line"
    }
  }
  if {$::env(TILE_SPEF) ne ""} {
    foreach tile $tiles {
      set log [captured read_spef -path $tile $::env(TILE_SPEF)]
      if {[regexp -line {^.*(Warning|Error).*$} $log line]} {
        error "read_spef -path $tile $::env(TILE_SPEF): $line"
      }
    }
  }

  # constraints
  # any warning while the SDC is read, such as a name that matches nothing, stops the run
  if {!$ideal_clocks} {
    set ::clock_tree_built 1
  }
  set log [captured read_sdc $::env(SDC)]
  if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $log line]} {
    error "read_sdc $::env(SDC): $line"
  }
  dict set figures clocks [expr {$ideal_clocks ? "ideal" : "propagated"}]

  # host port reference
  if {!$ideal_clocks} {
    if {![info exists host_reference]} {
      lappend failures "$::env(SDC) took no host port reference from the flat timing"
    } else {
      set reference [dict get $host_reference pin]
      set reference_latency [dict get $host_reference latency]
      set top_mean [dict get $host_reference mean]
      dict set figures host_reference $reference
      dict set figures host_reference_ps [ps $reference_latency]
      dict set figures top_mean_ps [ps $top_mean]
      puts $report [format "host port reference %s at %.1f ps, mean of the %d top registers %.1f ps, of all %d with the tiles' %.1f ps\n" \
        $reference $reference_latency [dict get $host_reference registers] $top_mean \
        [dict get $host_reference every] [dict get $host_reference every_mean]]
    }
  }

  # the context SRAM has a typical view only, so it keeps the tile's wider derate, which the top's constraints lack
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

  # OpenSTA disables CLK to GCLK of every ICG whose SE is held at 1, which stops the clock at each gate in shift.
  # The case analysis is therefore moved from scan_en to the flops' own SE pins, and the gates' SE pins float.
  set floating {}
  set held {}
  foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE" *] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend floating $pin
    } else {
      lappend held $pin
    }
  }
  if {[llength $floating]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $held
    puts $report "scan_en case analysis moved to [llength $held] flop SE pins, [llength $floating] ICG SE pins left free\n"
  }
  set floating_names [lmap pin $floating {get_full_name $pin}]

  # annotation
  # report_parasitic_annotation lists each driver whose net is not wholly annotated, with the missing loads under
  # a partly annotated one; a driver counts for the part it sits in
  set log [captured report_parasitic_annotation -report_unannotated]
  set unannotated [dict create top 0]
  foreach tile $tiles {
    dict set unannotated $tile 0
  }
  set sections 0
  foreach line [split $log \n] {
    if {[regexp {^Found \d+ (?:partially )?unannotated drivers?\.$} $line]} {
      incr sections
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      dict incr unannotated [owner $driver]
    } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
      error "report_parasitic_annotation: unread line '$line'"
    }
  }
  if {$sections != 2} {
    error "report_parasitic_annotation: no summary"
  }
  set total 0
  dict for {part count} $unannotated {
    dict set figures unannotated_$part $count
    incr total $count
  }
  if {$total && !$allow_unannotated} {
    lappend failures "$total unannotated nets"
  }
  dict set figures unannotated_allowed $allow_unannotated

  # constrained endpoints
  # the free SE pins of the gates and scan_en itself are left by the moved case analysis, so they are excused
  set log [captured check_setup -verbose]
  set unconstrained {}
  set excused 0
  set heading ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
      set heading unconstrained
    } elseif {[regexp {^Warning: There (?:is|are) \d+ input ports? missing set_input_delay\.$} $line]} {
      set heading input
    } elseif {[regexp {^Warning: } $line]} {
      set heading other
      lappend failures "check_setup: [string range $line 9 end]"
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      if {$heading eq "unconstrained"} {
        if {$name in $floating_names} {
          incr excused
        } else {
          lappend unconstrained $name
        }
      } elseif {$heading eq "input" && !($name eq "scan_en" && [llength $floating])} {
        lappend failures "input $name has no input delay"
      }
    } elseif {[string trim $line] ne ""} {
      error "check_setup: unread line '$line'"
    }
  }
  dict set figures unconstrained [llength $unconstrained]
  dict set figures excused_endpoints $excused
  if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints"
  }

  # slack
  set wns [sta::worst_slack -$check]
  set tns [sta::total_negative_slack -$check]
  set failing [sta::endpoint_violation_count $check]
  dict set figures wns_ps [ps $wns]
  dict set figures tns_ps [ps $tns]
  dict set figures failing_endpoints $failing
  if {$wns < 0.0 || $failing} {
    lappend failures "[dict get $figures check] slack [ps $wns] ps at $failing endpoints"
  }
  puts $report "worst [dict get $figures check] slack [ps $wns] ps, total [ps $tns] ps, failing endpoints $failing\n"
  captured report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1

  # phy paths
  set phy_outputs [get_pins -filter "direction == output" {u_phy/ch* u_phy/reg_*}]
  set phy_inputs [get_pins -filter "direction == input" u_phy/reg_*]
  foreach {key pins} [list phy_out_ps $phy_outputs phy_in_ps $phy_inputs] {
    if {![llength $pins]} {
      error "no phy pins for $key"
    }
    set paths [find_timing_paths -through $pins -path_delay $check]
    if {![llength $paths]} {
      error "no timed path through the phy pins for $key"
    }
    dict set figures $key [ps [sta::time_sta_ui [[lindex $paths 0] slack]]]
    puts $report "worst path through the phy's [expr {$key eq "phy_out_ps" ? "outputs" : "inputs"}]"
    captured report_checks -through $pins -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }

  # phy clock window
  # the first stations are the registers that capture the phy's channel outputs, behind their data gate or not;
  # each pin's latency is midway between its early and late arrival
  if {$mode eq "func"} {
    if {$ideal_clocks} {
      lappend failures "phy clock window not measured with ideal clocks"
    } else {
      set registers [dict create]
      foreach cell [all_registers -edge_triggered -cells] {
        dict set registers [get_full_name $cell] 1
      }
      set stations {}
      foreach end [get_fanout -from [get_pins -filter "direction == output" u_phy/ch*] -endpoints_only -flat] {
        set cell [get_cells -of_objects $end]
        if {[dict exists $registers [get_full_name $cell]]} {
          lappend stations [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        }
      }
      set stations [lsort -unique $stations]
      if {![llength $stations]} {
        error "no register captures the phy's channel outputs"
      }
      set latencies {}
      foreach pin [concat [get_pins u_phy/clk] $stations] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
          error "no clock arrival at [get_full_name $pin]"
        }
        lappend latencies [expr {($early + $late) / 2.0}]
      }
      set phy [lindex $latencies 0]
      set station_latencies [lrange $latencies 1 end]
      set mean [expr {[tcl::mathop::+ {*}$station_latencies] / [llength $station_latencies]}]
      set offset [expr {$phy - $mean}]
      dict set figures s1_flops [llength $stations]
      dict set figures phy_clock_ps [ps $offset]
      puts $report [format "phy clock pin latency %.1f ps, %d first-station flops %.1f to %.1f ps, mean %.1f ps, offset %.1f ps" \
        $phy [llength $stations] [tcl::mathfunc::min {*}$station_latencies] [tcl::mathfunc::max {*}$station_latencies] $mean $offset]
      lassign $window low high
      if {$offset < $low || $offset > $high} {
        lappend failures "phy clock offset [ps $offset] ps outside $low to $high ps"
      }
    }
  }

  # tile port budgets
  # A tile pin is hierarchical and has no timing node, so an input is timed at its loads inside the tile and an
  # output at its driver there, which counts the whole port net outside. An output's required time is turned into
  # the output delay that would give it in the tile's own constraints.
  if {$mode eq "func"} {
    if {$ideal_clocks} {
      lappend failures "tile port budgets not measured with ideal clocks"
    } else {
      sta::find_requireds
      set latencies [register_latencies clk]
      set period [sta::time_sta_ui [[get_clocks clk] period]]
      set uncertainty [dict get $tile_uncertainty $check]
      puts $report "\ntile port budgets, [dict get $figures check]: [expr {$check eq "max" ? "at most" : "at least"}] the budget outside each pin from the tile's mean register clock arrival"
      set columns "%-10s %-13s %-7s %5s %5s %9s %8s %9s %9s %8s %9s  %s"
      puts $report [format $columns tile group side pins idle slack mean time outside budget margin "worst pin"]
      foreach tile $tiles {
        if {![dict exists $latencies $tile]} {
          error "no register of $tile has a clock arrival"
        }
        set tile_latencies [lmap {pin entry} [dict get $latencies $tile] {lindex $entry 0}]
        set tile_mean [mean $tile_latencies]
        dict set figures ${tile}_mean_ps [ps $tile_mean]
        set left [dict create]
        foreach pin [get_pins $tile/*] {
          dict set left [get_full_name $pin] 1
        }
        foreach pattern $unbudgeted {
          foreach pin [get_pins -quiet $tile/$pattern] {
            dict unset left [get_full_name $pin]
          }
        }
        set tile_margin ""
        foreach {label direction patterns} $port_groups {
          set pins [get_pins -quiet -filter "direction == $direction" [lmap pattern $patterns {string cat $tile/ $pattern}]]
          if {![llength $pins]} {
            error "$tile has no $label $direction pin"
          }
          set budget [lindex [dict get $tile_budgets $label] [expr {$check eq "max" ? 1 : 0}]]
          set idle 0
          set group_slack ""
          set group_margin ""
          foreach pin $pins {
            set name [get_full_name $pin]
            dict unset left $name
            set inner [get_nets -quiet $name]
            if {![llength $inner]} {
              error "no net inside $tile at $name"
            }
            # an input that no cell inside uses counts as idle, like a tied pin
            set cells [get_pins -quiet -of_objects $inner]
            set drivers [get_pins -quiet -of_objects $inner -filter "direction == output"]
            if {$direction eq "input" && [llength $drivers]} {
              error "$name is a tile input with a driver inside the tile"
            }
            if {$direction eq "output" && ([llength $cells] != 1 || [llength $drivers] != 1)} {
              error "$name is a tile output with [llength $cells] pins inside the tile, [llength $drivers] of them driving"
            }
            set times {}
            set constant 1
            foreach cell $cells {
              if {[sta::pin_sim_logic_value $cell] in {0 1}} continue
              set constant 0
              set cell_times [pin_times $cell $check]
              if {![llength $cell_times]} {
                error "no timed path through [get_full_name $cell] at $name"
              }
              lappend times $cell_times
            }
            if {$constant} {
              incr idle
              continue
            }
            set slack [tcl::mathfunc::min {*}[lmap entry $times {lindex $entry 2}]]
            if {$direction eq "input"} {
              set time [tcl::mathfunc::$check {*}[lmap entry $times {lindex $entry 0}]]
              set outside [expr {$time - $tile_mean}]
            } elseif {$check eq "max"} {
              set time [lindex $times 0 1]
              set outside [expr {$period - $uncertainty + $tile_mean - $time}]
            } else {
              set time [lindex $times 0 1]
              set outside [expr {$tile_mean + $uncertainty - $time}]
            }
            set margin [expr {$check eq "max" ? $budget - $outside : $outside - $budget}]
            if {$group_slack eq "" || $slack < $group_slack} {
              set group_slack $slack
            }
            if {$group_margin eq "" || $margin < $group_margin} {
              set group_margin $margin
              set group_row [list $time $outside $name]
            }
          }
          if {$group_margin eq ""} {
            error "$tile $label $direction pins are all idle"
          }
          lassign $group_row time outside name
          puts $report [format $columns $tile $label $direction [llength $pins] $idle [ps $group_slack] [ps $tile_mean] \
            [ps $time] [ps $outside] [ps $budget] [ps $group_margin] $name]
          # the chains carry no data while scan_en is low, and the shift sessions time them, so the scan groups
          # are reported here and not judged
          if {$group_margin < 0.0 && $label ni {scan_in scan_out}} {
            lappend failures "$tile $label $direction budget broken by [ps [expr {-$group_margin}]] ps"
          }
          if {$label ni {scan_in scan_out} && ($tile_margin eq "" || $group_margin < $tile_margin)} {
            set tile_margin $group_margin
          }
        }
        if {[dict size $left]} {
          error "$tile pins in no port group: [join [dict keys $left] { }]"
        }
        dict set figures ${tile}_budget_margin_ps [ps $tile_margin]
      }
      puts $report "time is the arrival at an input's loads or the required time at an output's driver, inside the tile"
    }
  }
} message]
if {$failed} {
  lappend failures $message
}

# summary
dict set figures seconds [expr {[clock seconds] - $start}]
dict set figures result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line [join [lmap {key value} $figures {string cat $key = $value}]]
if {[llength $failures]} {
  append line " reasons=\"[join $failures {; }]\""
}
set summary [open $::env(SUMMARY) a]
puts $summary $line
close $summary
puts $report "\n$line"
close $report
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
