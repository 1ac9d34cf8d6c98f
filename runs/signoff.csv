name,figure,value
ept_lane,bench_cycles_per_bag,4
ept_lane,cell_area_um2,12750.3
ept_lane,core_area_um2,28780.9
ept_lane,die_area_um2,28780.9
ept_lane,excepted_endpoints,0
ept_lane,exceptions,2
ept_lane,hold_slack_ns,0.014619
ept_lane,period_ns,0.667
ept_lane,power_mw,76.6236
ept_lane,setup_slack_ns,0.03262
ept_lane,synth_cells,70536
ept_lane,timed_endpoints,68260
ept_lane,wire_length_um,513704
