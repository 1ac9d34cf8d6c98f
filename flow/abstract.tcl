source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
set corner $::env(FLOW_CORNER)

# one corner a session, since with several loaded every view would take the slow clock-to-output
foreach file [corner_libraries $corner] {
  read_liberty $file
}
if {[dict exists $block_liberty $corner]} {
  foreach file [dict get $block_liberty $corner] {
    read_liberty $file
  }
}
read_db $build/final.odb
read_sdc $build/abstract.sdc
source $platform/setRC.tcl
extract_wires

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
  # The used layers are closed, except within 3 um of the edge, where the real shapes stay so
  # that the top's router can reach the pins. Grown shapes merged with the pins and left ten
  # shorts at the top's pins, so the shapes keep their drawn size.
  write_block_abstract $build/$level.drawn.lef

  # The block's own wire at each pin joins the pin, since a rule checker reads obstruction over a
  # pin as foreign metal in the keep-out of the pin's end. The written abstract has no cut layer,
  # so the block's vias within the edge band join the obstruction from its layout, and the top's
  # router keeps its own vias at the pins clear of them. A level with the chip network's bands
  # leaves them open in its obstruction, as its wiring does.
  set cut_layers {V2:25 V3:35 V4:45 V5:55 V6:65 V7:75 V8:85}
  set edits [list --cuts $build/final.gds --cut-layers {*}$cut_layers]
  if {[info exists network_band]} {
    lappend edits --open-bands M7 $network_pitch $network_band
  }
  puts [exec python3 scripts/abstract_shapes.py $build/$level.drawn.lef $build/$level.lef {*}$edits]
}
