source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
if {$signoff_wires} {
  load_signoff_stage 12_filled {SS FF}
} else {
  load_routed_stage 12_filled {SS FF}
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

remove_fillers
global_route -start_incremental
source flow/$level/eco.tcl
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/13_eco_drc.rpt -verbose 1
check_antennas -report_file $build/13_eco_antenna.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

# Sign-off's extraction reads the written DEF, so the stage is saved first. A level on the layout
# tool's own extraction (the lane) extracts and then saves, as its release did.
if {$signoff_wires} {
  save_stage 13_eco
  read_signoff_wires 13_eco
} else {
  set_wire_values
  extract_wires
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

if {!$signoff_wires} {
  save_stage 13_eco
}
