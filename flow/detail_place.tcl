source flow/$::env(FLOW_LEVEL)/setup.tcl
load_stage 5_stitch

estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew input_pins}

save_stage 6_placed
