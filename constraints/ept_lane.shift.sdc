set period 10000

# shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the weight SRAMs have a typical view only, so they are derated by 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]

# scan. The scan enable is timed, not held at 1 by case analysis: it is also the test enable of
# the registers' clock gates, and the timer passes no clock through a gate whose enable is a
# constant 1, which would leave the registers behind it unclocked in this mode. Both the shift and
# the functional paths into each scan flop are then timed at the shift clock.
set_input_delay {*}$shift -max 3000 [get_ports {scan_in* scan_en}]
set_output_delay {*}$shift -max 3000 [get_ports scan_out*]

# functional pins, held by the tester while it shifts
set_input_delay {*}$shift -max 3000 [get_ports {lkp_valid lkp_kind* lkp_slot* lkp_matrix* lkp_scale* lkp_bag* lkp_last stg_* st_phase* st_rsp_* res_credit wgt_* rst_n}]
set_output_delay {*}$shift -max 3000 [get_ports {lkp_credit st_req_* res_valid res_data* res_bag* res_word*}]

# hold at every pin
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -min 0 [all_outputs]
