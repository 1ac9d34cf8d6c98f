source flow/$::env(FLOW_LEVEL)/setup.tcl
load_stage 6_placed

# routability of the placed floorplan: a global route, its overflow and its congestion by gcell
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -allow_congestion -congestion_report_file $build/7_route_check_congestion.rpt
write_guides $build/7_route_check.guide

save_stage 7_route_check
