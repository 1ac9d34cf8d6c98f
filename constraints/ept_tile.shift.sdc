set period 10000

# shift clocks, one a domain
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name clk_reg -period $period [get_ports clk_reg]
set_clock_uncertainty -setup 20 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they are derated by 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# scan, north edge: chains 0 to 35 on clk, chain 36 on clk_reg; each port has one reference
# clock, since a delay counted from the mean arrival cannot be replaced
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$main -max 3000 [get_ports $clk_scan_in]
set_input_delay {*}$main -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$main -max 3000 [get_ports $clk_scan_out]
set_output_delay {*}$main -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$register -max 3000 [get_ports {scan_in[36]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$register -max 3000 [get_ports {scan_out[36]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[36]}]

# The scan enable is timed like the ports that the tester holds, not held at 1 by case analysis.
# In the lanes it is also the test enable of the registers' clock gates, and the timer passes no
# clock through a gate whose enable is a constant 1, which would leave the lanes' gated registers
# unclocked in flat timing of this mode.
set_input_delay {*}$main -max 3000 [get_ports scan_en]
set_input_delay {*}$main -min 0 [get_ports scan_en]

# functional ports, held by the tester while it shifts
set_input_delay {*}$main -max 3000 [get_ports {req_valid req_data* bag_ready mem_req_credit mem_rsp_*}]
set_input_delay {*}$main -min 0 [get_ports {req_valid req_data* bag_ready mem_req_credit mem_rsp_*}]
set_output_delay {*}$main -max 3000 [get_ports {req_ready bag_valid bag_data* bag_last mem_link_ready mem_req_valid mem_req_addr* mem_req_beats* mem_req_tag*}]
set_output_delay {*}$main -min 0 [get_ports {req_ready bag_valid bag_data* bag_last mem_link_ready mem_req_valid mem_req_addr* mem_req_beats* mem_req_tag*}]
set_input_delay {*}$register -max 3000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 3000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# resets: asserted at once and released through their own synchronizers, so only a bound on the wire is kept
set_max_delay 667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 667 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# The scan enable also reaches the 93 scan flops of clk_reg, counted from clk. The tester holds it
# for whole shift cycles, so it is bounded by the shift period there rather than by the 667 ps of
# the synchronized crossings below, which its 3.0 ns budget alone exceeds.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]

# clk and clk_reg are asynchronous: each crossing goes through a synchronizer or a held capture register, and only its skew is bounded
set_max_delay 667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_max_delay 667 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
