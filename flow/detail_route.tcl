source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage 9_global {SS FF}

foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/10_routed_congestion.rpt
detailed_route -output_drc $build/10_routed_drc.rpt -verbose 1
check_routes

save_stage 10_routed
