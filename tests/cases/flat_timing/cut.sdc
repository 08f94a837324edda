# The self-test constraints with a false path through one partition's input,
# which drops an endpoint that the partition times alone
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "shift"} {
    create_clock -name core_clk -period 50.0 [get_ports clk]
} else {
    create_clock -name core_clk -period 8.695 [get_ports clk]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay -clock core_clk -min 1.0 [get_ports data_in]
set_input_delay -clock core_clk -max 2.0 [get_ports data_in]
set_output_delay -clock core_clk -min 0.0 [get_ports data_out]
set_output_delay -clock core_clk -max 2.0 [get_ports data_out]

# asynchronous reset, bounded instead of timed
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# exception through a partition port
set_false_path -through [get_pins u_quad_ne/up_in]
