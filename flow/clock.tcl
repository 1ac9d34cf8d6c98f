source flow/$::env(FLOW_LEVEL)/setup.tcl
load_stage 6_placed {SS FF}

source flow/$level/clock.tcl
detailed_placement
centre_clock_buffers $strap_pitch 0.3
detailed_placement

estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew -clock clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_pin_slew 10
report_sram_clock_pin_slew

save_stage 7_clock
