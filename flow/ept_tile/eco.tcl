# Earlier repairs left short chains of buffers on some late paths, each buffer within a few um
# of its driver and its one load, so that it adds its delay for nothing. The buffers of such
# chains on the ends short of the setup margin are taken out first.
set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
set block [ord::get_db_block]
proc distance {from to} {
  lassign [[[ord::get_db_block] findInst $from] getLocation] x1 y1
  lassign [[[ord::get_db_block] findInst $to] getLocation] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([ord::microns_to_dbu 1.0])}
}
set chained {}
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction==output"]
    if {[llength $loads] != 1 || [llength $drivers] != 1} {
      continue
    }
    set load [get_full_name [get_cells -of_objects $loads]]
    set driver [get_full_name [get_cells -of_objects $drivers]]
    if {[distance $driver $name] < 5.0 && [distance $name $load] < 5.0 && $name ni $chained} {
      lappend chained $name
    }
  }
}
puts "eco: [llength $chained] chained buffers on [llength $ends] late ends"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

# the ends that sign-off's extraction leaves short of setup or hold, with the flow's margins;
# cells already placed stay where they are, so only the new and resized cells move
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin
