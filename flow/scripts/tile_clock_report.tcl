# insertion delay at the registers behind the ports, late paths at each corner
proc clock_report {stage reports} {
  set inputs [get_ports -filter "direction == input" *]
  set outputs [get_ports -filter "direction == output" *]
  set out [open $reports/${stage}_clock.txt w]
  foreach corner {slow fast} {
    set latency {}
    foreach end [find_timing_paths -from $inputs -corner $corner -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![$end is_check] || [string match ICG* [get_property [get_cells -of_objects [$end pin]] ref_name]]} continue
      dict set latency [get_full_name [$end pin]] [sta::time_sta_ui [$end target_clk_delay]]
    }
    # an output path starts past the register's clock pin, so its latency is read from the register's own inputs
    foreach start [get_fanin -to $outputs -startpoints_only -flat] {
      if {[$start is_top_level_port]} continue
      set register [get_full_name [get_cells -of_objects $start]]
      foreach input {D SI} {
        set check [find_timing_paths -to [get_pins -quiet $register/$input] -corner $corner -path_delay max]
        if {[llength $check]} {
          dict set latency $register/CLK [sta::time_sta_ui [[lindex $check 0] target_clk_delay]]
          break
        }
      }
    }
    if {![dict size $latency]} {
      error "clock report: no port path at $corner"
    }
    set values [dict values $latency]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s: port registers at %s: %d, insertion delay %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $stage $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    puts $line
    puts $out $line
  }
  foreach corner {slow fast} {
    puts $out "all registers at $corner"
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -include_internal_latency
    puts $out [sta::redirect_string_end]
  }
  close $out
}
