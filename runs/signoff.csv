name,figure,value
rcc_tile,bench_header_latency_cycles,8
rcc_tile,bench_header_rate_mps,425.1
rcc_tile,cell_area_um2,6784.95
rcc_tile,core_area_um2,12047.4
rcc_tile,die_area_um2,12078.3
rcc_tile,excepted_endpoints,0
rcc_tile,exceptions,2
rcc_tile,hold_slack_ns,-0.001488
rcc_tile,period_ns,1.176
rcc_tile,power_mw,26.3652
rcc_tile,setup_slack_ns,-0.063329
rcc_tile,synth_cells,34902
rcc_tile,timed_endpoints,37378
rcc_tile,wire_length_um,272587
