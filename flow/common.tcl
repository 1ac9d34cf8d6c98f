set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build build/$level
set_thread_count 8

# the layout tool's own commands, behind procedures of the flow's (extract_wires, repair_on_wires
# and the rest)
if {![info exists ::env(FLOW_HOOKS)]} {
  error "FLOW_HOOKS must name the layout tool's hook script"
}
source $::env(FLOW_HOOKS)

# technology and cells
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]

# libraries of a corner: LVT and RVT as synthesis maps them, SLVT for repair on late paths, and
# the SRAM's typical view at every corner
proc corner_libraries {corner} {
  set files {}
  foreach vt {L R SL} {
    lappend files \
      $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend files $::platform/lib/NLDM/fakeram_256x128.lib
  return $files
}
set liberty_files [corner_libraries SS]

# hardened blocks' views by corner, where a level has some
set block_liberty {}

# cells that repair may not add, DFFHQx4 because it has no scan twin and the rest by the platform
set barred_cells {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DHL* DLL*}

# flops that keep their plain cell: test logic that shifts in every mode
set unscanned_flops {}

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R

proc read_timing {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
  foreach file $::extra_liberty_files {
    read_liberty $file
  }
}

# from the clock tree on: setup at the slow corner, hold at the slow and the fast one
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set files [corner_libraries $corner]
    if {[dict exists $::block_liberty $corner]} {
      lappend files {*}[dict get $::block_liberty $corner]
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

proc constrain {} {
  read_sdc constraints/$::level.func.sdc
  set_wire_values
  set_dont_use $::barred_cells
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  # clock wires are estimated on M5, whose resistance is a third of the platform's clock figure
  set_wire_rc -clock -layer M5
}

proc load_stage {stage {corners {}}} {
  if {[llength $corners] > 0} {
    read_corners $corners
  } else {
    read_timing
  }
  read_db $::build/$stage.odb
  constrain
  apply_repair_settings
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# A routed stage is extracted before its constraints are read, so that the port budgets count
# from the mean clock arrival of the routed tree.
proc load_routed_stage {stage corners} {
  read_corners $corners
  read_db $::build/$stage.odb
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_wire_values
  extract_wires
  read_sdc constraints/$::level.func.sdc
  set_dont_use $::barred_cells
  apply_repair_settings
}

# Parasitics as sign-off extracts them, for a level whose setup sets signoff_wires: the open
# OpenROAD's extractor (FLOW_EXTRACTOR) runs on the stage's DEF in a session of its own
# (flow/extract.tcl), and the timer reads its SPEF. On the routed top the layout tool's own
# extraction read the worst ends 5 to 10 ps faster than sign-off's (runs/ept_tile_route.rst,
# section Release 1.1). A net of the file that the layout lacks means the file is stale, so any
# warning while the timer reads it stops the stage.
set signoff_wires 0
proc read_signoff_wires {stage} {
  if {![info exists ::env(FLOW_EXTRACTOR)]} {
    error "FLOW_EXTRACTOR must name the extractor that sign-off uses"
  }
  set spef $::build/$stage.spef
  file delete -force $spef
  set ::env(EXTRACT_DEF) $::build/$stage.def
  set ::env(EXTRACT_SPEF) $spef
  set start [clock milliseconds]
  exec $::env(FLOW_EXTRACTOR) -no_splash -no_init -threads 1 -exit flow/extract.tcl >& $::build/${stage}_extract.log
  puts [format "extraction of %s: %.1f s" $stage [expr {([clock milliseconds] - $start) / 1000.0}]]
  utl::teeStringBegin
  read_spef $spef
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING .*$} $messages warning]} {
    error "parasitics of $stage: $warning"
  }
}

# a routed stage on sign-off's extraction, the wires again before the constraints
proc load_signoff_stage {stage corners} {
  read_corners $corners
  read_db $::build/$stage.odb
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_wire_values
  read_signoff_wires $stage
  read_sdc constraints/$::level.func.sdc
  set_dont_use $::barred_cells
  apply_repair_settings
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [plain_name $inst] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# odb keeps the netlist's escapes, as in g_bank\[0\]
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# A macro's clock pin joins the branch above the leaf of its nearest register, through a buffer
# of the leaf's own size, so that the macro is clocked with the registers around it. A clock gate
# (buffered 0) joins the branch itself and takes the leaf buffer's place before its macro.
proc hang_on_register_tree {macros clock_pin {buffered 1} {registers {}}} {
  set block [ord::get_db_block]
  if {[llength $registers] == 0} {
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$inst getMaster] isCore]} {
        lappend registers $inst
      }
    }
  }
  foreach macro $macros {
    set pin [$macro findITerm $clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach register $registers {
      lassign [$register getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    set leaf [[[$best findITerm CLK] getNet] getFirstOutput]
    set leaf_buffer [$leaf getInst]
    set branch [[$leaf_buffer findITerm A] getNet]
    $pin connect $branch
    if {!$buffered} {
      puts "clock: [plain_name $macro] hangs on [$branch getName] beside [plain_name $best]"
      continue
    }
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins "[get_full_name [sta::find_instance [$macro getName]]]/$clock_pin"] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name macro_clock -net_name macro_clock
    puts "clock: [plain_name $macro] hangs on [$branch getName] beside [plain_name $best]"
  }
}

# Fillers go in after routing, in each threshold flavour, since a gap takes the implant of the
# cells beside it. They hold no metal but the rails.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock buffers draw the largest currents of a level. Each is centred on the nearest pair of M5
# supply straps that its row reaches, so that its current leaves the thin rails at once. Beside
# the weight SRAMs, where the rows stop at the keep-out, leaf buffers drew 5.5 mV over 1.5 um of rail.
proc centre_clock_buffers {pitch offset} {
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu $::site_width]
  set pair_centre [ord::microns_to_dbu [expr {$offset + 0.156}]]
  set pitch [ord::microns_to_dbu $pitch]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|macro_clock)} [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    if {![dict exists $spans $y]} {
      continue
    }
    set centre [expr {$x + $width / 2}]
    set nearest [expr {round(double($centre - $pair_centre) / $pitch)}]
    set best ""
    foreach strap [list $nearest [expr {$nearest - 1}] [expr {$nearest + 1}]] {
      set left [expr {($pair_centre + $strap * $pitch - $width / 2) / $site * $site}]
      foreach span [dict get $spans $y] {
        lassign $span low high
        if {$left >= $low && $left + $width <= $high
            && ($best eq "" || abs($left - $x) < abs($best - $x))} {
          set best $left
        }
      }
    }
    if {$best ne "" && $best != $x} {
      $inst setLocation $best $y
      incr moved
    }
  }
  puts "clock: $moved buffers centred on their supply straps"
}

# worst clock-pin slews and the leaves that drive them, with each leaf's buffer, span and wire
proc report_clock_pin_slew {count} {
  set rows {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  puts [format "clock pins: worst slew %.1f ps of %d" [lindex $rows 0 0] [llength $rows]]
  set block [ord::get_db_block]
  set leaves {}
  foreach row $rows {
    lassign $row slew pin leaf
    if {[llength $leaves] >= $count} {
      break
    }
    if {[lsearch -exact $leaves $leaf] >= 0} {
      continue
    }
    lappend leaves $leaf
    set net [$block findNet $leaf]
    set driver [[$net getFirstOutput] getInst]
    set xs {}
    set ys {}
    foreach sink [$net getITerms] {
      lassign [[$sink getInst] getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
    puts [format "  %-24s %5.1f ps  %-22s %3d pins over %5.1f by %5.1f um, wire %5.1f um" $leaf $slew \
      [[$driver getMaster] getName] [expr {[llength $xs] - 1}] \
      [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $length]
  }
}

# the SRAMs' clock pins, each driven by its clock gate alone
proc report_sram_clock_pin_slew {} {
  set rows {}
  foreach sram [instances_of fakeram_256x128] {
    set pin [get_pins "[get_full_name [sta::find_instance [$sram getName]]]/clk"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list $slew [get_full_name $pin]]
  }
  if {[llength $rows] == 0} {
    return
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  puts [format "SRAM clock pins: worst slew %.1f ps of %d, at %s; best %.1f ps" [lindex $rows 0 0] \
    [llength $rows] [lindex $rows 0 1] [lindex $rows end 0]]
}

# The functional constraints hold scan_en at 0, but it switches in the shift mode, where its hold to
# every scan flop and register gate is timed from no input delay at the mean clock arrival. Its
# hold is repaired with that budget, the constant lifted for the while.
proc repair_scan_enable_hold {hold_margin} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  report_worst_slack -min -digits 1
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
}
