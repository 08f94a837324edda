# skathi_bcr timing constraints, functional and scan shift modes
#
# Sign-off sets SIGNOFF_MODE for each of its modes. The flow leaves it unset
# and gets the functional clocks with scan_en and test_mode free, so that
# shift paths are repaired for hold as well.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
set shift [expr {$mode eq "shift"}]

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return [get_ports $bits]
}

# clocks
if {$shift} {
    create_clock -name core_clk -period 50.0 [get_ports clk]
    create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
} else {
    create_clock -name core_clk -period 8.695 [get_ports clk]
    create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan control
if {$mode eq "func"} {
    # Scan shift and test mode are off in mission mode: scan muxes select the
    # functional data and reset synchronizers and clock gates work normally.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
    # Scan shift holds both controls high, which selects the scan inputs,
    # opens the clock gates and takes resets straight from the reset pins.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# timestamps, west edge
set_input_delay {*}$core -min 0.0 [get_ports {ts_edge_mask ts_fine_time}]
set_input_delay {*}$core -max 3.5 [get_ports {ts_edge_mask ts_fine_time}]

# recovered timing, east edge
set rec [get_ports {rec_phase rec_period rec_edge_mask rec_lock}]
set_output_delay {*}$core -min 0.0 $rec
set_output_delay {*}$core -max 4.0 $rec

# sequencer read commands
set seq [get_ports {seq_valid seq_slot seq_length seq_first}]
set_input_delay {*}$core -min 0.0 $seq
set_input_delay {*}$core -max 4.5 $seq

# log readout
set_input_delay {*}$core -min 0.0 [get_ports log_ready]
set_input_delay {*}$core -max 4.5 [get_ports log_ready]
set_output_delay {*}$core -min 0.0 [get_ports {log_data log_valid}]
set_output_delay {*}$core -max 4.5 [get_ports {log_data log_valid}]

# register ring, on ring_clk
set_input_delay {*}$ring -min 0.0 [get_ports ring_in]
set_input_delay {*}$ring -max 20.0 [get_ports ring_in]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out]

# scan chains: 0 to 18 on core_clk, 19 on ring_clk; the tester's budget is
# wider in shift
# Every chain ends on a lockup latch that opens at the falling edge. Only the
# tester reads scan_out, and only in shift, so the functional reading gives
# the outputs a budget that a half-cycle launch meets.
if {$shift} {
    set scan_in_budget 10.0
    set scan_out_budget 10.0
} else {
    set scan_in_budget 4.5
    set scan_out_budget 1.0
}
set_input_delay {*}$core -min 0.0 [bus_bits scan_in 0 18]
set_input_delay {*}$core -max $scan_in_budget [bus_bits scan_in 0 18]
set_output_delay {*}$core -min 0.0 [bus_bits scan_out 0 18]
set_output_delay {*}$core -max $scan_out_budget [bus_bits scan_out 0 18]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -max $scan_in_budget [get_ports {scan_in[19]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -max $scan_out_budget [get_ports {scan_out[19]}]

# input hold in the flow
# The flow times the top from the mean clock arrival at its own registers,
# because the partitions' registers are hidden in their timing views. At the
# fast corner that point lies about 0.18 ns after the mean of the whole
# block's registers, from which sign-off and flat timing count the budgets,
# and flat timing found scan_in[16] 0.040 ns short of hold (run T5). The flow
# therefore repairs the inputs into the top's registers from 0.2 ns earlier.
if {$mode eq "flow"} {
    set_input_delay {*}$core -min -0.2 $seq
    set_input_delay {*}$core -min -0.2 [get_ports log_ready]
    set_input_delay {*}$core -min -0.2 [bus_bits scan_in 0 18]
}

# scan control from the tester
# Sign-off holds both by case analysis. The flow's reading leaves them free,
# so they are timed and repaired like any input. The partitions take them at
# 2.6 ns, and the buffering to the farthest partition takes about 1 ns.
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 1.5 [get_ports {scan_en test_mode}]

# core_clk and ring_clk crossings
# Every path between the clocks goes through a two-flop bcr_sync (request,
# acknowledge, reset flags) or is data held stable while the synchronized
# control crosses. The held data have no reset, so they stay stable through a
# reset of either domain. We bound them to one core_clk period less margin, so held
# data settle before the second synchronizer stage releases the control.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between unrelated clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# resets
# rst_n and ring_rst_n are asynchronous. Each is released through the
# two-flop reset synchronizer of its domain and sets the other domain's reset
# flag (in test mode the tester holds it while the clocks run), so we bound
# their delay to the registers instead of timing them against a clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# In test mode rst_n reaches the partitions' registers through the bypasses of
# both levels, so its 8.0 ns is shared: 2.5 ns from the pin to the partitions'
# rst_n pins, and 5.5 ns inside a partition. Flat timing, where the partitions
# are hierarchical, holds the whole path to the 8.0 ns above.
set quad_reset_pins {}
foreach pin [get_pins -quiet u_quad_*/rst_n] {
    if {![get_property $pin is_hierarchical]} {
        lappend quad_reset_pins $pin
    }
}
if {[llength $quad_reset_pins] > 0} {
    set_max_delay 2.5 -ignore_clock_latency -from [get_ports rst_n] -to $quad_reset_pins
}
# The synchronizers, not the pins, give removal margin, so hold is cut.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
