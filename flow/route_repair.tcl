source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
load_routed_stage 10_routed {SS FF}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on extracted wires, each round routing its changes and extracting again
repair_on_wires $setup_margin $hold_margin $build/11_route_repair_drc.rpt

# antennas: the router cures what the technology LEF's rules find
check_antennas -report_file $build/11_route_repair_antenna.rpt
check_routing $build/11_route_repair_drc.rpt

extract_wires
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage 11_route_repair
