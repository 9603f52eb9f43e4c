# routed wires, extracted in a session of their own and read once for each corner
read_spef -corner slow $::env(SPEF_IN)
read_spef -corner fast $::env(SPEF_IN)

# constraints on the built tree
# read after the wires, since the port delays take as reference the register clocked nearest the mean arrival,
# and chosen on ideal wires that register gave the sixth build's top -12.6 ps of setup where sign-off read -37.2
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/tile_pin_hold.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

puts [format "eco: before, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
