source flow/ept_lane/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_timing
read_verilog $build/synth.v
link_design ept_lane
constrain
set block [ord::get_db_block]

# outline: standard cells, flops at their scan twins' size, and macros at the lane's utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} [$master getName] {SDFH\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $utilization}]

# A whole number of sites and an even number of rows keep the rails of mirrored copies. Rows 4
# more than a multiple of 8 also keep the pins of copies flipped in y on the M4 tracks.
set sites [expr {round($lane_width / $site_width)}]
set width [expr {$sites * $site_width}]
set sized_rows [expr {8 * round(($core_area / $width / $row_height - 4) / 8.0) + 4}]
set rows $lane_rows
set height [expr {$rows * $row_height}]
puts "outline: $sites sites by $rows rows, [format %.3f $width] by [format %.3f $height] um, for [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros"
puts "outline: these cells at [format %.0f [expr {100 * $utilization}]]% utilization would take $sized_rows rows, utilization [format %.1f [expr {100 * ($cell_area * $placement_growth + $macro_area) / ($width * $height)}]]% in the frozen outline"

initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# weight SRAMs: two mirrored pairs along the outer north edge, pin edges facing a channel,
# each pair centred over the half of the MAC columns that its 256 read bits feed
set weights [instances_of fakeram_256x128]
set sram_width [ord::dbu_to_microns [[[lindex $weights 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $weights 0] getMaster] getHeight]]
set sram_y [expr {floor(($height - $sram_height) / $row_height) * $row_height}]
foreach {left right} $weights centre [list [expr {$width / 4}] [expr {3 * $width / 4}]] {
  set left_x [expr {round(($centre - $macro_channel / 2 - $sram_width) / $site_width) * $site_width}]
  set right_x [expr {$left_x + $sram_width + $macro_channel}]
  place_macro -macro_name [$left getName] -location [list $left_x $sram_y] -orientation MY
  place_macro -macro_name [$right getName] -location [list $right_x $sram_y] -orientation R0
}
foreach inst $weights {
  $inst setPlacementStatus FIRM
}

# pins on the two inner edges near the south-east corner, the row store's nearest
set store_pins [lmap port [get_ports {st_*}] {get_full_name $port}]
set staging_pins [lmap port [get_ports {stg_*}] {get_full_name $port}]
set result_pins [lmap port [get_ports {res_*}] {get_full_name $port}]
set dispatch_pins [lmap port [get_ports {lkp_* wgt_* clk rst_n scan_*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $store_pins -region right:0-$store_reach
set_io_pin_constraint -pin_names $result_pins -region right:$store_reach-$pin_reach
set_io_pin_constraint -pin_names $staging_pins -region bottom:[expr {$width - $store_reach}]-$width
set_io_pin_constraint -pin_names $dispatch_pins -region bottom:[expr {$width - $pin_reach}]-[expr {$width - $store_reach}]
# the M5 supply straps reach the south edge, so the M5 pins keep clear of each pair of them
set strap_exclusions {}
for {set x 0.3} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  lappend strap_exclusions -exclude bottom:[format %.3f [expr {$x - 0.2}]]-[format %.3f [expr {$x + 0.512}]]
}
# three tracks between pins, so that the top's router can lead every wire away from the edge
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0.5 \
  -min_distance 3 -min_distance_in_tracks \
  -exclude top:* -exclude left:* -exclude right:$pin_reach-$height -exclude bottom:0-[expr {$width - $pin_reach}] \
  {*}$strap_exclusions

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply grid: rails on M1 and M2, straps on M5 and M6, whose M6 straps are the lane's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
define_pdn_grid -name weights -voltage_domains CORE -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_connect -grid weights -layers {M4 M5}
pdngen

save_stage 2_floorplan
