source flow/$::env(FLOW_LEVEL)/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $build/final.def

# cells, macros and every routing layer; fill and the supply grid's vias hidden for legibility
gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 runs/${level}_layout.png
exit
