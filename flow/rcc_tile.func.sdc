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

# port budgets from the mean clock arrival, set by port group so that all four placements keep them
set outside [at_mean_arrival clk]

proc budget {ports min max outside} {
  if {![llength [get_ports $ports]]} {
    error "no port matches $ports"
  }
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $max $inputs
    set_input_delay {*}$outside -min $min $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $max $outputs
    set_output_delay {*}$outside -min $min $outputs
  }
}

# receive channels
# the S2 stations are clocked ahead of the north tiles and stand beside their pins, so new data can arrive before the tile's mean edge
budget {rx0_*} -70.0 350.0 $outside
budget {rx1_*} -70.0 350.0 $outside

# reset, tile number and time stamp
budget {rst_n tile_id*} 0.0 $half $outside
budget {timestamp*} 0.0 $half $outside

# configuration
# cfg_ready and cfg_clearing run the spine's length to the decoder, so the tile keeps them short
budget {cfg_valid cfg_write cfg_addr* cfg_wdata*} -25.0 400.0 $outside
budget {cfg_ready} 0.0 850.0 $outside
budget {cfg_clearing} 0.0 820.0 $outside

# event records
# evt_ready has no port register and drives the output stage directly
budget {evt_valid evt_data*} -50.0 700.0 $outside
budget {evt_ready} 0.0 $half $outside

# scan
budget {scan_in* scan_out*} 0.0 $half $outside
