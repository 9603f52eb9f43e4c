name,figure,value
rcc_tile,bench_header_latency_cycles,8
rcc_tile,bench_header_rate_mps,425.1
rcc_tile,cell_area_um2,6901.73
rcc_tile,core_area_um2,11489.5
rcc_tile,die_area_um2,11518.9
rcc_tile,excepted_endpoints,0
rcc_tile,exceptions,2
rcc_tile,hold_slack_ns,0.009654
rcc_tile,period_ns,1.176
rcc_tile,power_mw,24.896
rcc_tile,setup_slack_ns,0.003986
rcc_tile,synth_cells,30095
rcc_tile,timed_endpoints,37634
rcc_tile,wire_length_um,288956
rcc_top,bench_header_rate_mps,425.2
rcc_top,cell_area_um2,3974.07
rcc_top,core_area_um2,93760.9
rcc_top,die_area_um2,93861.9
rcc_top,excepted_endpoints,4
rcc_top,exceptions,8
rcc_top,hold_slack_ns,0.00269
rcc_top,max_delays_ns,11.176
rcc_top,period_ns,1.176
rcc_top,power_mw,210.801
rcc_top,setup_slack_ns,0.008833
rcc_top,synth_cells,15005
rcc_top,timed_endpoints,29368
rcc_top,wire_length_um,758983
