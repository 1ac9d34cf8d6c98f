set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set views $::env(FLAT_VIEWS)
set sdc $::env(FLAT_SDC)
set result $::env(FLAT_RESULT)
set_thread_count $::env(FLAT_THREADS)

# the corner's libraries, with the SRAM's typical view derated in the constraints
set kit [dict get {ss SS ff FF} $corner]
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_${kit}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit}_nldm_220122.lib.gz \
                     OA_${vt}VT_${kit}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit}_nldm_211120.lib.gz \
                     SEQ_${vt}VT_${kit}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# both levels, the four lanes linked under the top
read_verilog $views/ept_lane.v
read_verilog $views/ept_tile.v
link_design ept_tile

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
proc read_parasitics {} {
  read_spef $::views/ept_tile.spef
  foreach lane $::lanes {
    read_spef -path $lane $::views/ept_lane.spef
  }
}
read_parasitics

# clocks are propagated only where both levels have a tree
proc source_of {level} {
  set found {}
  set file [open $::views/$level.source]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\w+) (.*)$} $line -> key value]} {
      dict set found $key $value
    }
  }
  close $file
  set file [open $::views/$level.parasitics]
  dict set found parasitics [string trim [read $file]]
  close $file
  return $found
}
set top_source [source_of ept_tile]
set lane_source [source_of ept_lane]
set clocks ideal
if {[dict get $top_source clocks] eq "propagated" && [dict get $lane_source clocks] eq "propagated"} {
  set clocks propagated
  set ::clock_tree_built 1
}

# The port budgets count from the mean arrival of the propagated tree, so the constraints come
# after the parasitics. The port loads that they set need the parasitics read again.
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_parasitics

set out [open $result w]
puts $out "session $mode $corner"
puts $out "sdc $sdc"
puts $out "parasitics ept_tile [dict get $top_source parasitics]"
puts $out "parasitics ept_lane [dict get $lane_source parasitics]"
puts $out "clocks $clocks"

# nets without parasitics: ideal clocks, constants and nets that nothing loads
report_parasitic_annotation -report_unannotated > $result.annotation
set file [open $result.annotation]
regexp {Found (\d+) unannotated} [read $file] -> unannotated
close $file
puts $out "unannotated $unannotated"

# Endpoints without a timing check and register clock pins that no clock reaches drop out of every
# slack below, as the lanes' gated registers would in shift with scan_en held at 1.
check_setup -verbose -no_clock -unconstrained_endpoints > $result.unchecked
set listed 0
set named 0
set file [open $result.unchecked]
foreach line [split [read $file] \n] {
  if {[regexp {There (?:is|are) (\d+) } $line -> count]} {
    incr listed $count
  } elseif {[regexp {^\s+\S} $line]} {
    incr named
  } elseif {[string trim $line] ne ""} {
    set listed unread
  }
}
close $file
if {$listed ne $named} {
  puts $out "unchecked unread"
} else {
  puts $out "unchecked $named"
}

proc picoseconds {end} {
  format %.2f [expr {[$end slack] * 1e12}]
}

proc name_of {pin} {
  get_full_name $pin
}

# worst slack, total negative slack and failing endpoints of each side
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [$end slack] * 1e12}]
  }
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    puts $out "$side none"
    continue
  }
  set first [lindex [lsort -real -index 0 [lmap end $worst {list [picoseconds $end] $end}]] 0]
  puts $out [format "%s %s %.2f %d" $side [lindex $first 0] $total [llength $ends]]
  foreach end [lrange $ends 0 9] {
    puts $out "path $side [picoseconds $end] [name_of [get_property $end startpoint]] [name_of [get_property $end endpoint]]"
  }
}

# the seven-cycle row-store read, edge by edge, for every lane and bank
proc store_cells {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[get_cells -quiet u_store.u_row_store.$pattern]
  }
  return $found
}

# a register's data pin (the chain's SI pin is another path), or a macro's inputs but its clock
proc data_pins {cells} {
  set found {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {[llength $pin] > 0} {
      lappend found {*}$pin
      continue
    }
    foreach pin [get_pins -quiet [get_full_name $cell]/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] == 0} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc stage {key arguments} {
  if {[dict exists $::stages $key]} {
    return [dict get $::stages $key]
  }
  set row {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$arguments]
    if {[llength $ends] == 0} {
      lappend row none - -
      continue
    }
    set end [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
    lappend row [picoseconds $end] [name_of [get_property $end startpoint]] [name_of [get_property $end endpoint]]
  }
  dict set ::stages $key $row
  return $row
}

set stages {}
if {$mode eq "func"} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set request [store_cells [list "g_request\[$lane\].u_station.station_*"]]
    set return [store_cells [list "g_return\[$lane\].u_station.st_rsp_*"]]
    for {set bank 0} {$bank < 16} {incr bank} {
      set group [expr {$bank / 4}]
      set pair [expr {($bank % 4) / 2}]
      set half [expr {$bank % 2}]
      set group_path "g_group\[$group\].u_group"
      set pair_path "$group_path.g_pair\[$pair\].u_pair"
      set macro [store_cells [list "$pair_path.g_bank\[$half\].u_sram.u_sram.u_macro"]]
      set gate [store_cells [list "$pair_path.g_bank\[$half\].u_sram.u_gate.u_cell"]]
      set port [store_cells [list "$pair_path.port_read\[$half\]*" "$pair_path.port_read_address*" \
                                  "$group_path.port_read*" "$group_path.port_bank*"]]
      set read [store_cells [list "$group_path.sram_*" "$pair_path.upper_read*"]]
      set output [store_cells [list "$pair_path.read_data*" "$group_path.output_*"]]
      set group_return [store_cells [list "$group_path.return_*"]]
      set rows [list \
        [stage "request $lane" [list -through [get_pins u_lane$lane/st_req_*] -to [data_pins $request]]] \
        [stage "port $lane $bank" [list -from $request -to [data_pins $port]]] \
        [stage "sram $bank" [list -to [data_pins [concat $macro $gate $read]]]] \
        [stage "output $bank" [list -from [concat $macro $read] -to [data_pins $output]]] \
        [stage "group $bank" [list -from $output -to [data_pins $group_return]]] \
        [stage "return $group $lane" [list -from $group_return -to [data_pins $return]]] \
        [stage "data $lane" [list -from $return -through [get_pins u_lane$lane/st_rsp_*]]]]
      set edge 0
      foreach row $rows {
        puts $out "bank $lane $bank $edge [expr {$edge + 1}] [join $row { }]"
        incr edge
      }
    }
  }
}

# each lane's port groups against their budgets: inputs end inside the lane, outputs start there
foreach lane $lanes {
  foreach group {lkp_ stg_ st_ res_ wgt_ scan_ rst_n} {
    set pattern [expr {$group eq "rst_n" ? $group : "$group*"}]
    foreach direction {input output} {
      set pins [get_pins -quiet $lane/$pattern -filter "direction == $direction"]
      if {[llength $pins] == 0} {
        continue
      }
      set row [stage "port $lane $group $direction" [list -through $pins]]
      puts $out "port $lane $group $direction [llength $pins] [join $row { }]"
    }
  }
}
close $out
puts "flat timing $mode $corner: [dict get $top_source parasitics], clocks $clocks"
