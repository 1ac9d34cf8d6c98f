name,figure,value
ept_lane,bench_cycles_per_bag,4
ept_lane,bench_hot_row_cycles,4
ept_lane,bench_narrow_row_cycles_16,16
ept_lane,bench_narrow_row_cycles_32,32
ept_lane,cell_area_um2,12741.7
ept_lane,core_area_um2,28780.9
ept_lane,die_area_um2,28780.9
ept_lane,excepted_endpoints,0
ept_lane,exceptions,2
ept_lane,hold_slack_ns,0.014619
ept_lane,period_ns,0.667
ept_lane,power_mw,75.0708
ept_lane,setup_slack_ns,0.032622
ept_lane,synth_cells,70536
ept_lane,timed_endpoints,68260
ept_lane,wire_length_um,513576
ept_tile,bench_cycles_per_bag,4
ept_tile,bench_hot_row_cycles,4
ept_tile,bench_narrow_row_cycles_16,16
ept_tile,bench_narrow_row_cycles_32,32
ept_tile,cell_area_um2,16518.7
ept_tile,core_area_um2,202012
ept_tile,die_area_um2,202012
ept_tile,excepted_endpoints,372
ept_tile,exceptions,18
ept_tile,hold_slack_ns,0.010952
ept_tile,max_delays_ns,0.667
ept_tile,period_ns,0.667
ept_tile,power_mw,428.035
ept_tile,setup_slack_ns,0.03782
ept_tile,synth_cells,72315
ept_tile,timed_endpoints,89972
ept_tile,wire_length_um,1.23048e+06
