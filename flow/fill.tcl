source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage 11_route_repair {SS FF}

# every gap in the rows gets a filler, so that the wells and rails run unbroken
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 12_filled
