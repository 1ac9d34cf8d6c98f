source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/scan.tcl
load_stage 2_floorplan

swap_scan_flops

save_stage 3_scan
