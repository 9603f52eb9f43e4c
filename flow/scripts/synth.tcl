# the stock script has no hook between logic and flop mapping, so it is read as text and the
# clock gate pass is put ahead of its flop mapping; a changed stock script stops here
set stock_file $::env(SCRIPTS_DIR)/synth.tcl
set channel [open $stock_file]
set stock [read $channel]
close $channel
set marker "# Technology mapping of flip-flops"
if {[string first $marker $stock] < 0} {
  error "$stock_file has no flop mapping step to put the clock gates ahead of"
}

# clock gates
# the test enable is tied low here and moved to scan_en when the flops are swapped for scan
set gating "clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE\n"
uplevel #0 [string map [list $marker "$gating$marker"] $stock]
