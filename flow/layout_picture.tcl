source flow/$::env(FLOW_LEVEL)/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $build/final.def

# cells, macros and the signal and clock wires on every layer; the supply grid, fill, tracks,
# grids and markers stay hidden for legibility (controls that this version lacks are passed by)
gui::set_display_controls "*" visible true
foreach control {Instances/Physical/* Nets/Power Nets/Ground Tracks/* Misc/* "Heat Maps/*" Blockages/*} {
  catch {gui::set_display_controls $control visible false}
}
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 runs/${level}_layout.png
exit
