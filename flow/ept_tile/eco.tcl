# Earlier repairs left chains of buffers on some late paths, each buffer between two others
# within a few um, so that it adds its delay for nothing. The inner buffers of such chains on
# the ends short of the setup margin are taken out first.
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
    if {![string match BUF* [get_property [get_cells $driver] ref_name]]
        || ![string match BUF* [get_property [get_cells $load] ref_name]]} {
      continue
    }
    if {[distance $driver $name] < 5.0 && [distance $name $load] < 5.0 && $name ni $chained} {
      lappend chained $name
    }
  }
}

# the removal is kept only where it leaves the worst setup slack better
puts "eco: [llength $chained] chained buffers on [llength $ends] late ends"
if {[llength $chained] > 0} {
  set before [sta::worst_slack -max]
  begin_try
  remove_buffers {*}$chained
  set after [sta::worst_slack -max]
  if {$after > $before} {
    end_try 1
    puts "eco: removed, worst setup slack [format %.1f $before] to [format %.1f $after] ps"
  } else {
    end_try 0
    puts "eco: kept, since worst setup slack went from [format %.1f $before] to [format %.1f $after] ps"
  }
}

# the ends that sign-off's extraction leaves short of setup or hold, with the flow's margins;
# cells already placed stay where they are, so only the new and resized cells move
repair_setup_in_place $setup_margin
repair_timing -hold -hold_margin $hold_margin
