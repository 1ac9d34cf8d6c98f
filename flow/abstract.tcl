source flow/$::env(FLOW_LEVEL)/setup.tcl
load_stage 6_placed

# the lane as the top sees it until its routed views exist
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model -library_name $level $build/$level.lib
