source flow/ept_tile/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $build/6_placed.def

# the open router's own global route of the placed tile, with the flow's layers and adjustment
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -allow_congestion -congestion_iterations 10

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
# the heat map fills only when it is read, so it is dumped once before the picture
gui::dump_heatmap Routing $build/congestion_heatmap.csv
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1600 runs/ept_tile_congestion.png
exit
