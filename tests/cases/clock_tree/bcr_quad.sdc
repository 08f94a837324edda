# Clock of the clock tree self-test, with the derates of the real constraints
create_clock -name core_clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay -clock core_clk 2.0 [get_ports data]
