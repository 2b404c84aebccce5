# Product array at the engine's clock

create_clock -name clk -period 12.12 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -late -cell_delay 1.05
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
