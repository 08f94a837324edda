# Constraints of the view check's self-test
create_clock -name core_clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.040 [all_outputs]

# budgets from the first register's clock pin, as a resolved SDC gives them
set core [list -clock core_clk -reference_pin [get_pins -quiet first/CLK]]
set_input_delay {*}$core -min 0.0 [get_ports {data_in thru_in rst_n}]
set_input_delay {*}$core -max 3.0 [get_ports {data_in thru_in rst_n}]
set_output_delay {*}$core -min 0.0 [get_ports {data_out thru_out}]
set_output_delay {*}$core -max 3.0 [get_ports {data_out thru_out}]

# The reset is timed as a plain input for recovery here. Bounded with
# set_max_delay -ignore_clock_latency, as the level SDCs do, it reads the
# clock latency more slack through the view, whose check arc takes the
# latency off. Removal is cut as in the level SDCs, because
# write_timing_model writes no removal arc.
set_false_path -hold -from [get_ports rst_n]
