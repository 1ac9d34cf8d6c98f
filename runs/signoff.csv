name,figure,value
ept_lane,bench_cycles_per_bag,4
ept_lane,bench_hot_row_cycles,4
ept_lane,bench_narrow_row_cycles_16,16
ept_lane,bench_narrow_row_cycles_32,32
ept_lane,cell_area_um2,12624
ept_lane,core_area_um2,28780.9
ept_lane,die_area_um2,28780.9
ept_lane,excepted_endpoints,0
ept_lane,exceptions,1
ept_lane,hold_slack_ns,0.01506
ept_lane,period_ns,0.667
ept_lane,power_mw,23.2035
ept_lane,setup_slack_ns,0.029939
ept_lane,synth_cells,61774
ept_lane,timed_endpoints,85282
ept_lane,wire_length_um,496741
ept_tile,bench_cycles_per_bag,4
ept_tile,bench_hot_row_cycles,4
ept_tile,bench_narrow_row_cycles_16,16
ept_tile,bench_narrow_row_cycles_32,32
ept_tile,cell_area_um2,16078.4
ept_tile,core_area_um2,202012
ept_tile,die_area_um2,202012
ept_tile,excepted_endpoints,649
ept_tile,exceptions,18
ept_tile,hold_slack_ns,0.010513
ept_tile,max_delays_ns,10.667
ept_tile,period_ns,0.667
ept_tile,power_mw,222.518
ept_tile,setup_slack_ns,0.020089
ept_tile,synth_cells,72078
ept_tile,timed_endpoints,110391
ept_tile,wire_length_um,1.27835e+06
