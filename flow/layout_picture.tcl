source flow/$::env(FLOW_LEVEL)/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $build/final.def

# cells, macros and signal and clock wires, without the supply grid, fill, tracks and markers
# (a control that this version of the viewer lacks is passed by)
gui::set_display_controls "*" visible true
foreach control {Instances/Physical/* Nets/Power Nets/Ground Tracks/* Misc/* "Heat Maps/*" Blockages/*} {
  catch {gui::set_display_controls $control visible false}
}
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 runs/${level}_layout.png
exit
