source flow/$::env(FLOW_LEVEL)/setup.tcl

# the constraints again, now with the port budgets counted from the tree's mean arrival
set ::clock_tree_built 1
load_stage 7_clock {SS FF}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A buffer at every port, so that no port drives or loads the logic directly. The functional
# constraints hold scan_en constant, which the repair passes by, but it switches in the shift mode,
# so its port gets a buffer and its net a tree with the constant lifted.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_latency -clock clk
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew input_pins}
report_checks -path_delay min -digits 1 -fields {fanout capacitance slew input_pins}

save_stage 8_repair
