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
# buffers of its path are taken out one at a time, or else given the smallest size, each as a
# trial kept while the end's setup improves, its own hold keeps trim_hold, and the worst hold of
# the top keeps its margin and does not fall. At 25 ps the memory response's input registers kept
# six hold buffers (81 ps at FF, 34 ps of hold) and set the top's worst setup at +10.6 ps. At 20 ps,
# which left 10 ps for flat timing to read less, the top on the gated lane of release 1.2, whose
# later clock put the top's mean arrival 52 ps later at SS, ended its ECO stage at +14.5 ps of
# setup on those inputs, each keeping 25 ps of hold; at 15 ps it ended at +22.2 ps, with the top's
# worst hold unchanged at +11.0 ps and flat timing's hold unchanged at +11.47 ps.
set trim_margin 40
set trim_hold 15
set trimmed 0
set shrunk 0
set hold_floor [expr {min([sta::worst_slack -min], $trim_hold)}]
# Each end's path is found afresh, since a removal deletes pins that an earlier path still lists.
# A removal is also kept only where the worst setup slack of the whole top does not fall: a hold
# buffer can stand on a net that other late ends share.
set trim_ends [lmap end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $trim_margin] {
  get_property $end endpoint
}]
foreach endpoint $trim_ends {
  set holds {}
  foreach pin [[[lindex [find_timing_paths -to $endpoint -path_delay max] 0] path] pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match hold* $cell] && [get_property $pin direction] eq "output" && $cell ni $holds} {
      lappend holds $cell
    }
  }
  foreach cell $holds {
    set before [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    set worst_before [sta::worst_slack -max]
    begin_try
    remove_buffers $cell
    set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack]
    if {$after > $before && $hold >= $trim_hold && [sta::worst_slack -min] >= max($hold_floor, $hold_margin)
        && [sta::worst_slack -max] >= min($worst_before, $setup_margin)} {
      end_try 1
      incr trimmed
      continue
    } else {
      end_try 0
    }
    # where the whole buffer is needed, a smaller one may do
    set size [get_property [get_cells $cell] ref_name]
    if {![regexp {^BUFx[3-9]\S*_ASAP7_75t_(\w+)$} $size -> vt]} {
      continue
    }
    begin_try
    replace_cell [get_cells $cell] BUFx2_ASAP7_75t_$vt
    set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack]
    if {$after > $before && $hold >= $trim_hold && [sta::worst_slack -min] >= max($hold_floor, $hold_margin)
        && [sta::worst_slack -max] >= min($worst_before, $setup_margin)} {
      end_try 1
      incr shrunk
    } else {
      end_try 0
    }
  }
}
puts "eco: $trimmed hold buffers taken off late ends, $shrunk made smaller"

# The ends that sign-off's extraction leaves short of setup or hold are repaired with the flow's
# margins. Cells already placed stay where they are, so only the new and resized cells move.
repair_setup_in_place $setup_margin

# Hold is repaired only where it misses its margin. Padding ends that already met it added 114
# buffers, whose routes cost setup slack.
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

repair_scan_enable_hold $hold_margin
