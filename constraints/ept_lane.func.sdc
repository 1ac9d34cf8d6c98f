set period 667

# main clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the weight SRAMs have a typical view only, so they are derated by 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan enable held low: the chains shift only in the shift mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# pin budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set input_budget [expr {0.45 * $period}]
set output_budget [expr {0.25 * $period}]

# lookup dispatch
set_input_delay {*}$main -max $input_budget [get_ports {lkp_valid lkp_kind* lkp_slot* lkp_matrix* lkp_scale* lkp_bag* lkp_last}]
set_output_delay {*}$main -max $output_budget [get_ports lkp_credit]

# staged-row notices
set_input_delay {*}$main -max $input_budget [get_ports stg_*]

# row store
set_input_delay {*}$main -max $input_budget [get_ports {st_phase* st_rsp_*}]
set_output_delay {*}$main -max $output_budget [get_ports st_req_*]

# results
set_input_delay {*}$main -max $input_budget [get_ports res_credit]
set_output_delay {*}$main -max $output_budget [get_ports {res_valid res_data* res_bag* res_word*}]

# matrix words
set_input_delay {*}$main -max $input_budget [get_ports wgt_*]

# reset, synchronous at the lane
set_input_delay {*}$main -max $input_budget [get_ports rst_n]

# scan
set_input_delay {*}$main -max $input_budget [get_ports scan_in*]
set_output_delay {*}$main -max $output_budget [get_ports scan_out*]

# hold at every pin: the top's registers take the same edge
set_input_delay {*}$main -min 0 [all_inputs -no_clocks]
set_output_delay {*}$main -min 0 [all_outputs]
