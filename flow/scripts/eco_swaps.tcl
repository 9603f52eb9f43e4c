read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl

# threshold swaps that setup repair finds on the routed wires
# the incremental global route that repair needs takes the wires off every net it touches, so this session
# only writes the swaps, and the ECO session applies them to the routed database with swapMaster, which
# keeps every wire, since a cell of another threshold voltage has the same outline and pins
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# clock leaves over the slew limit
# sign-off bounds clock slew at 60 ps at TT, which this flow does not load; on the tile's worst leaf the slew
# at SS was 1.21 times that at TT (77.2 against 63.6 ps), so a leaf buffer whose sinks see more than 70 ps
# at SS takes the SLVT flavour of its cell, whose stronger drive took that leaf from 77.2 to 71.2 ps
set clock_swaps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set cell [$driver getInst]
  set name [[$cell getMaster] getName]
  if {![regexp {^(BUFx\d+f?_ASAP7_75t_)(L|R)$} $name - stem]} continue
  # leaves only: a buffer that drives other tree buffers sets the latency of a whole branch, and at the top
  # such swaps clocked the register tree 60 ps before the tile pins and cost 70 ps of setup
  # a leaf that also feeds one or two far groups through their own buffers still counts as a leaf, since the
  # top's lockup latches hang on such a leaf (clkbuf_leaf_21_clk_regs, 61.7 ps at TT in the sixth build)
  set worst 0.0
  set buffers 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr buffers
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$buffers > 2} continue
  if {$worst > 70.0} {
    $cell swapMaster [[ord::get_db] findMaster ${stem}SL]
    lappend clock_swaps [format "%s %.1f ps" [$cell getName] $worst]
  }
}
puts "eco: [llength $clock_swaps] clock leaves over 70 ps at SS take SLVT: [join $clock_swaps {, }]"

global_route -start_incremental
repair_timing -setup -setup_margin 3 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
set out [open $::env(SWAPS_OUT) w]
set swaps 0
set refused {}
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if {$old eq $new} continue
  # repair may also trade a cell for another of the same size (a delay cell for a buffer), whose pins lie
  # elsewhere, so only a flavour of the same cell is kept
  if {[regsub {_(L|R|SL)$} [$old getName] {}] ne [regsub {_(L|R|SL)$} [$new getName] {}]} {
    lappend refused "[$inst getName] ([$old getName] to [$new getName])"
    continue
  }
  puts $out [list [$inst getName] [$new getName]]
  incr swaps
}
close $out
puts [format "eco: %d threshold swaps found, setup WNS %.1f ps at slow; refused: %s" $swaps [sta::worst_slack -corner slow -max] \
  [expr {[llength $refused] ? [join $refused {, }] : "none"}]]
