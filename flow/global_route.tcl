source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage 8_repair {SS FF}

foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $build/9_global_congestion.rpt

# repair on the routes' own wires, then route what the repair changed
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $build/9_global_congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew input_pins}
report_checks -path_delay min -digits 1 -fields {fanout capacitance slew input_pins}

save_stage 9_global
