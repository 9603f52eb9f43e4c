read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_slew.tcl

# pins over the slew limit on the ECO route's wires
# the ECO buffers loads over 90% of the limit on the detailed route's wires and then routes every net again, and
# the release run's third attempt ended with 5 top pins at up to 329.3 ps
slew_swaps

set slews [sta::max_slew_violation_count]
puts [format "eco: after slew swaps, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew violations" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $slews]
if {$slews} {
  report_check_types -max_slew -violators
  error "eco: $slews pins remain over the slew limit"
}
write_db $::env(STAGE_OUT)
