source flow/ept_tile/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_timing
read_verilog $build/synth.v
link_design ept_tile
constrain
set block [ord::get_db_block]

# outline: the lanes at the corners and the arms between them, on the row and site grid.
# The lanes' M4 and M5 pins must land on the top's tracks (pitch 0.048 um) in every orientation:
# with the lane 4 rows over a multiple of 8, the horizontal arm takes 4 rows over a multiple of 8,
# and the vertical arm as many sites that twice the lane's sites and the arm's are 4 over a multiple of 8.
set lane_master [[ord::get_db] findMaster ept_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_sites [expr {round($lane_width / $site_width)}]
set arm_sites [expr {round($arm_width / $site_width)}]
while {(2 * $lane_sites + $arm_sites) % 8 != 4} {
  incr arm_sites
}
set arm_width [expr {$arm_sites * $site_width}]
set arm_height [expr {(8 * round(($arm_height / $row_height - 4) / 8.0) + 4) * $row_height}]
set width [expr {2 * $lane_width + $arm_width}]
set height [expr {2 * $lane_height + $arm_height}]
puts "outline: [format %.3f $width] by [format %.3f $height] um, lanes [format %.3f $lane_width] by [format %.3f $lane_height] um"

initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set west_end $lane_width
set east_start [expr {$lane_width + $arm_width}]
set south_end $lane_height
set north_start [expr {$lane_height + $arm_height}]

# lanes at the corners, mirrored so that every inner corner touches the centre
place_macro -macro_name u_lane0 -location [list 0 $north_start] -orientation R0
place_macro -macro_name u_lane1 -location [list $east_start $north_start] -orientation MY
place_macro -macro_name u_lane2 -location {0 0} -orientation MX
place_macro -macro_name u_lane3 -location [list $east_start 0] -orientation R180

# bank groups and the reorder buffer: two mirrored pairs of standing SRAMs, back to back, each
# pair's pin edges facing a channel that holds its port and output registers
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set pair_width [expr {2 * $sram_width + $macro_channel}]
set pair_gap [expr {2 * $macro_halo}]
set group_width [expr {2 * $pair_width + $pair_gap}]

proc place_pairs {pairs left bottom} {
  set x [expr {floor($left / $::site_width) * $::site_width}]
  set y [expr {floor($bottom / $::row_height) * $::row_height}]
  foreach {lower upper} $pairs {
    place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$upper getName] -location [list [expr {$x + $::sram_width + $::macro_channel}] $y] -orientation R0
    $lower setPlacementStatus FIRM
    $upper setPlacementStatus FIRM
    set x [expr {ceil(($x + $::pair_width + $::pair_gap) / $::site_width) * $::site_width}]
  }
}

proc sram_instances {pattern} {
  set found {}
  foreach inst [instances_of fakeram_256x128] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# group 0 north, 1 east, 2 south, 3 west, each at the inner end of its arm
set arm_middle_x [expr {$west_end + $arm_width / 2}]
set arm_middle_y [expr {$south_end + $arm_height / 2}]
place_pairs [sram_instances {*g_group\[0\]*}] [expr {$arm_middle_x - $group_width / 2}] $north_start
place_pairs [sram_instances {*g_group\[1\]*}] $east_start [expr {$arm_middle_y - $sram_height / 2}]
place_pairs [sram_instances {*g_group\[2\]*}] [expr {$arm_middle_x - $group_width / 2}] [expr {floor(($south_end - $sram_height) / $row_height) * $row_height}]
place_pairs [sram_instances {*g_group\[3\]*}] [expr {$west_end - $group_width - $site_width}] [expr {$arm_middle_y - $sram_height / 2}]

# reorder buffer at the outer end of the east arm
place_pairs [sram_instances {u_rob.*}] [expr {$width - $group_width - $site_width}] [expr {$arm_middle_y - $sram_height / 2}]

# port registers beside their pins: the bag output buffer on the west edge of the horizontal arm,
# the memory link's registers on the south edge of the vertical arm. Without these regions the
# placer left them 250 to 300 um from their pins, where the port budgets leave about 100 um.
proc guide_instances {name patterns boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[matches_any [plain_name $inst] $patterns]} {
      $region addInst $inst
      incr members
    }
  }
  puts "region $name: $members instances in $boxes"
}

guide_instances bag_port {{^u_rob\.u_output_buffer\.}} \
  [list [list 0 [expr {$south_end + 10}] $port_reach [expr {$north_start - 10}]]]
guide_instances memory_port {{^u_store\.u_mem_if\.(mem_req_|mem_link_ready|response_|credit_pulse)}} \
  [list [list [expr {$west_end + 10}] 0 [expr {$east_start - 10}] $port_reach]]

# The output queue and the centre station stay in the strips north and south of group E and the
# reorder buffer's SRAMs, whose reads the queue captures. Left free, the placer drew the queue to
# the centre with the stations, and its capture from the SRAMs ran 230 um; in a region over the
# SRAMs it filled their 12 um channels, and the clock leaves there ran 60 um from the channel's
# mouth. The centre station's registered ready decides the queue's room and with it the
# scheduler's read, so it stands with them; left free, it spread over 250 um of the arm and the
# queue's capture into it missed setup by 87 ps after the tree in one run and met it in another.
# The west station stays free, between two hops that start and end at registers.
set rob_box [[lindex [sram_instances {u_rob.*}] 0] getBBox]
set rob_bottom [ord::dbu_to_microns [$rob_box yMin]]
set rob_top [ord::dbu_to_microns [$rob_box yMax]]
guide_instances rob_queue {{^u_rob\.u_queue\.} {^u_rob\.u_station_centre\.}} [list \
  [list $east_start [expr {$south_end + 5}] $width $rob_bottom] \
  [list $east_start $rob_top $width [expr {$north_start - 5}]]]

# Registers that drive two or more lanes (the lookup fields, the matrix words and the lanes' reset)
# stay in the centre, as near to one inner corner as to another. Left free, the placer put the
# matrix word's registers beside the front end, 270 um from lane 3's pins, and that path missed
# setup by 29 ps after routing.
proc register_behind {net} {
  for {set step 0} {$step < 4} {incr step} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $driver
    }
    if {![regexp {^(INV|BUF|HB)} $master]} {
      return {}
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set shared {}
foreach iterm [[$block findInst u_lane0] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set lanes 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "ept_lane"} {
      incr lanes
    }
  }
  set register [register_behind $net]
  if {$lanes >= 2 && $register ne {} && $register ni $shared} {
    lappend shared $register
  }
}

# The global placer keeps every other cell out of a region, so the region is sized to its members:
# their synthesized area over 0.3, which scan's larger flops and repair's buffers raise to about half.
set shared_area 0.0
foreach register $shared {
  set master [$register getMaster]
  set shared_area [expr {$shared_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set half_side [expr {sqrt($shared_area / 0.3) / 2}]
set centre_x [expr {($west_end + $east_start) / 2}]
set centre_y [expr {($south_end + $north_start) / 2}]
set region [odb::dbRegion_create $block lane_shared]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu [expr {$centre_x - $half_side}]] [ord::microns_to_dbu [expr {$centre_y - $half_side}]] \
  [ord::microns_to_dbu [expr {$centre_x + $half_side}]] [ord::microns_to_dbu [expr {$centre_y + $half_side}]]
foreach register $shared {
  $region addInst $register
}
puts "region lane_shared: [llength $shared] registers in [format %.1f [expr {2 * $half_side}]] um square"

# the chip network's M7 bands, as routing blockages across the whole tile
set band_layer [[ord::get_db_tech] findLayer M7]
for {set band 0} {$band * $network_pitch < $width} {incr band} {
  set left [expr {$band * $network_pitch}]
  set right [expr {min($left + $network_band, $width)}]
  odb::dbObstruction_create $block $band_layer [ord::microns_to_dbu $left] 0 [ord::microns_to_dbu $right] [ord::microns_to_dbu $height]
}

# pins by edge: request, bag, clocks and resets west in the horizontal arm, memory south, registers and scan north
set west_pins [lmap port [get_ports {req_* bag_* clk_reg rst_n rst_reg_n}] {get_full_name $port}]
set south_pins [lmap port [get_ports {mem_*}] {get_full_name $port}]
set north_pins [lmap port [get_ports {reg_* scan_*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $west_pins -region left:$south_end-$north_start
set_io_pin_constraint -pin_names clk -region left:[expr {$arm_middle_y - 1}]-[expr {$arm_middle_y + 1}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$west_end-$east_start
set_io_pin_constraint -pin_names $north_pins -region top:$west_end-$east_start
# the M5 supply straps reach the north and south edges, so the M5 pins keep clear of each pair of them
set strap_exclusions {}
for {set x 0.3} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  foreach edge {bottom top} {
    lappend strap_exclusions -exclude $edge:[format %.3f [expr {$x - 0.2}]]-[format %.3f [expr {$x + 0.512}]]
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0.5 \
  -exclude right:* -exclude left:0-$south_end -exclude left:$north_start-$height \
  -exclude bottom:0-$west_end -exclude bottom:$east_start-$width \
  -exclude top:0-$west_end -exclude top:$east_start-$width {*}$strap_exclusions

# taps, with rows cut around the lanes and the SRAMs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply grid, whose M9 straps are the tile's supply pins and whose M7 straps between the bands
# join the lanes' M6 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M9
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 2.0 -pitch $network_pitch -offset [expr {$network_band + 2.0}]
add_pdn_stripe -grid tile -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid tile -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# the kit's deck wants 45 nm between V6 cuts and more between V8 cuts than pdngen leaves
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ept_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

# The lanes' abstracts show their real shapes near the edge, and the arms' M5 and M6 straps would
# reach through the gaps into a lane to meet an M7 strap there. M5 and M6 over the lanes are closed
# while the grid is built.
set lane_closures {}
foreach lane [instances_of ept_lane] {
  set box [$lane getBBox]
  foreach layer {M5 M6} {
    lappend lane_closures [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach closure $lane_closures {
  odb::dbObstruction_destroy $closure
}

save_stage 2_floorplan
