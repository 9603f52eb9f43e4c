source /opt/signoff/sdc.tcl

set period 1176.0
set half [expr {$period * 0.5}]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35.0 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drive and load at the spine
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the context SRAM has a typical view only, so it takes the wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port budget, half the period each side
set outside [at_mean_arrival clk]

proc budget {ports outside half} {
  if {![llength [get_ports $ports]]} {
    error "no port matches $ports"
  }
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $half $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $half $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# receive channels
budget {rx0_*} $outside $half
budget {rx1_*} $outside $half

# reset, tile number and time stamp
budget {rst_n tile_id*} $outside $half
budget {timestamp*} $outside $half

# configuration
budget {cfg_*} $outside $half

# event records
# evt_ready has no port register and drives the output stage directly, inside the same half period
budget {evt_*} $outside $half

# scan
budget {scan_in* scan_out*} $outside $half
