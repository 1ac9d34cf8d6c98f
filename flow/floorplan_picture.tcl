source flow/ept_tile/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $build/6_placed.def

# supply grid, regions and instance names hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# The viewer skips every cell less than a pixel high, so at this size the placed standard cells
# are drawn as a highlight instead.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    gui::highlight_inst [$inst getName] 2
  }
}

# The chip network's M7 bands are drawn as a later highlight group, so that they lie over the
# cells, and not also as M7 shapes.
gui::set_display_controls "Layers/M7" visible false
select -type Obstruction -highlight 4

# labels at the centre of each lane and SRAM group
proc label_instances {text color instances} {
  set boxes [lmap inst $instances {$inst getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  add_label -position [list [ord::dbu_to_microns [expr {($left + $right) / 2}]] [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]] \
    -anchor center -color $color -size 12 $text
}

foreach lane [instances_of ept_lane] {
  regexp {[0-9]+$} [plain_name $lane] number
  label_instances "lane $number" black [list $lane]
}
set srams [instances_of fakeram_256x128]
foreach {text pattern} {"group 0" {*g_group\[0\]*} "group 1" {*g_group\[1\]*} "group 2" {*g_group\[2\]*}
                        "group 3" {*g_group\[3\]*} "reorder buffer" {u_rob.*}} {
  set members {}
  foreach sram $srams {
    if {[string match $pattern [plain_name $sram]]} {
      lappend members $sram
    }
  }
  label_instances $text white $members
}

set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 720 runs/ept_tile_floorplan.png
exit
