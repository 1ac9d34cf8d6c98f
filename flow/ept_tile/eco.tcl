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

# Hold repair at placement and again on extracted wires left up to four hold buffers on some
# ports' paths (the memory request's registers), which their hold no longer needs: one such
# output kept 67 ps of hold at FF and 10 ps of setup at SS. Flat timing reads the ports' budgets
# from a mean clock arrival that takes in the lanes' registers, which moved that output's setup
# by 21 ps and an input's hold by 10 ps. On each end within trim_margin of setup, the hold
# buffers of its path are taken out one at a time, each as a trial kept while the end's setup
# improves, its own hold keeps trim_hold and the worst hold keeps its margin.
set trim_margin 40
set trim_hold 25
set trimmed 0
foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $trim_margin] {
  set endpoint [get_property $end endpoint]
  set holds {}
  foreach pin [[$end path] pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match hold* $cell] && [get_property $pin direction] eq "output" && $cell ni $holds} {
      lappend holds $cell
    }
  }
  foreach cell $holds {
    set before [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    begin_try
    remove_buffers $cell
    set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack]
    if {$after > $before && $hold >= $trim_hold && [sta::worst_slack -min] >= $hold_margin} {
      end_try 1
      incr trimmed
    } else {
      end_try 0
    }
  }
}
puts "eco: $trimmed hold buffers taken off late ends"

# The ends that sign-off's extraction leaves short of setup or hold are repaired with the flow's
# margins. Cells already placed stay where they are, so only the new and resized cells move.
repair_setup_in_place $setup_margin

# An SRAM whose inputs miss setup while its reads have far more to spare is clocked a little
# later: its clock buffer takes a smaller size. The reorder buffer's write data from the centre
# missed by under 2 ps on a top whose reads from those SRAMs had 70 ps or more. Each size is a
# trial, kept where the worst setup slack improves and hold keeps its margin. The trials follow
# the setup repair, whose resizing can leave an SRAM's inputs the latest ends.
proc macro_setup_slack {pins} {
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

set clock_sizes {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
foreach sram [instances_of fakeram_256x128] {
  set name [plain_name $sram]
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set input_slack [macro_setup_slack $inputs]
  if {$input_slack >= $setup_margin} {
    continue
  }
  set paths [find_timing_paths -from $cell -path_delay max -group_path_count 1]
  set output_slack [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 1e9}]
  set driver [[[$sram findITerm clk] getNet] getFirstOutput]
  set buffer [$driver getInst]
  set size [[$buffer getMaster] getName]
  set start [lsearch -exact $clock_sizes $size]
  if {$output_slack < 50.0 || $start < 0} {
    continue
  }
  set buffer_name [plain_name $buffer]
  foreach smaller [lrange $clock_sizes [expr {$start + 1}] end] {
    set before [sta::worst_slack -max]
    begin_try
    replace_cell [get_cells $buffer_name] $smaller
    set after [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {$after > $before && $hold >= $hold_margin} {
      end_try 1
      puts "eco: $name clocked later through $smaller, worst setup slack [format %.1f $before] to [format %.1f $after] ps"
    } else {
      end_try 0
      break
    }
  }
}

# Hold is repaired only where it misses its margin. Padding ends that already met it added 114
# buffers, whose routes cost setup slack.
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
