# the shift constraints with the period cut to 500 ps, so that setup must fail
source /opt/signoff/sdc.tcl

set period 500.0

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35.0 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# record kinds stop at 3, so each tile ties the top two bits of evt_data and its view gives them no arc
set_case_analysis 0 [get_pins {u_tile_*/evt_data[126] u_tile_*/evt_data[127]}]

# drive and load at the host
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the flat timing counts every tile register as well, which would move the mean by the tiles' insertion delay,
# so there the reference comes from the top's own registers, as here
if {[info procs ::flat_host_reference] ne ""} {
  set outside [flat_host_reference clk]
} else {
  set outside [at_mean_arrival clk]
}

# host configuration and event streams
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$outside -max 530.0 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 590.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# scan data
set_input_delay {*}$outside -max 3000.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# asynchronous reset
# rst_n is asynchronous and enters only the first stage of the reset synchronizer, so it has no hold
# relation to clk; its setup is bounded to one period from the pin to keep the synchronizer's settling time
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
