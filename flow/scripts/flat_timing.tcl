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
