source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
read_corners {SS FF}
read_db $build/13_eco.odb

# the layout is written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_values
if {$signoff_wires} {
  read_signoff_wires final
} else {
  extract_wires
}
read_sdc constraints/$level.func.sdc
report_design_area
report_clock_latency -clock clk
report_clock_skew -clock clk
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -scenes SS -digits 1 -fields {fanout capacitance slew input_pins}
report_checks -path_delay min -scenes FF -digits 1 -fields {fanout capacitance slew input_pins}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_pin_slew 10
report_sram_clock_pin_slew
