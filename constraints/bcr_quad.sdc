# bcr_quad timing constraints, functional and scan shift modes
#
# Sign-off sets SIGNOFF_MODE for each of its modes. The flow leaves it unset
# and gets the functional clock with scan_en and test_mode free, so that shift
# paths are repaired for hold as well.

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

# core_clk
if {$shift} {
    create_clock -name core_clk -period 50.0 [get_ports clk]
} else {
    create_clock -name core_clk -period 8.695 [get_ports clk]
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
    # opens the clock gates and takes resets straight from rst_n.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# timestamps, west edge
set_input_delay {*}$core -min 0.0 [get_ports {ts_edge_mask ts_fine_time}]
set_input_delay {*}$core -max 5.4 [get_ports {ts_edge_mask ts_fine_time}]

# feedthrough to the partner partition, west to east; the two budgets leave
# 1.5 ns for thru_in to thru_out
set_input_delay {*}$core -min 0.0 [get_ports thru_in]
set_input_delay {*}$core -max 3.8 [get_ports thru_in]
set_output_delay {*}$core -min 0.0 [get_ports thru_out]
set_output_delay {*}$core -max 3.095 [get_ports thru_out]

# recovered timing, east edge
set rec [get_ports {rec_phase rec_period rec_edge_mask rec_lock}]
set_output_delay {*}$core -min 0.0 $rec
set_output_delay {*}$core -max 5.9 $rec

# window bus, north in and south out; the two budgets leave 1.0 ns for
# up_win_* to dn_win_*
set win_in [get_ports {up_win_ann up_win_slot up_win_first up_win_active up_win_start up_win_end}]
set win_out [get_ports {dn_win_ann dn_win_slot dn_win_first dn_win_active dn_win_start dn_win_end}]
set_input_delay {*}$core -min 0.0 $win_in
set_input_delay {*}$core -max 3.6 $win_in
set_output_delay {*}$core -min 0.0 $win_out
set_output_delay {*}$core -max 3.795 $win_out

# registered cascade inputs
set cascade_in [get_ports {up_position up_reg_in_valid up_reg_in_data up_rd_req up_rd_south up_rd_half up_rd_slot
                           dn_reg_in_valid dn_reg_in_data dn_rd_rvalid dn_rd_rdata dn_lane_phase}]
set_input_delay {*}$core -min 0.0 $cascade_in
set_input_delay {*}$core -max 2.6 $cascade_in

# The top ties up_position to each partition's place, so its select of the
# returned frame on up_reg_out_* never changes after reset.
set_false_path -from [get_ports up_position] -to [get_ports {up_reg_out_valid up_reg_out_data}]

# registered cascade outputs
set cascade_out [get_ports {up_reg_out_valid up_reg_out_data up_rd_rvalid up_rd_rdata
                            dn_reg_out_valid dn_reg_out_data dn_rd_req dn_rd_half dn_rd_slot}]
set_output_delay {*}$core -min 0.0 $cascade_out
set_output_delay {*}$core -max 5.9 $cascade_out

# lane phases: own lanes registered, the south neighbour's passed through
set_output_delay {*}$core -min 0.0 [get_ports up_lane_phase]
set_output_delay {*}$core -max 5.9 [bus_bits up_lane_phase 0 43]
set_output_delay {*}$core -max 4.795 [bus_bits up_lane_phase 44 87]

# scan chains: own chains and the south neighbour's, passed through
# Every chain ends on a lockup latch that opens at the falling edge, so the
# chain ends leave the partition half a cycle late. Only shift reads them,
# and the budgets below are the ones that a half-cycle launch meets.
set_input_delay {*}$core -min 0.0 [get_ports {up_scan_in dn_scan_in}]
set_input_delay {*}$core -max 3.6 [get_ports up_scan_in]
set_input_delay {*}$core -max 5.5 [get_ports dn_scan_in]
set_output_delay {*}$core -min 0.0 [get_ports {up_scan_out dn_scan_out}]
set_output_delay {*}$core -max 3.795 [get_ports dn_scan_out]
set_output_delay {*}$core -max 2.0 [bus_bits up_scan_out 0 3]
set_output_delay {*}$core -max 1.0 [bus_bits up_scan_out 4 7]

# scan control from the tester
# Sign-off holds both by case analysis. The flow's reading leaves them free,
# so they get the top's budget plus its buffering, and the scan muxes, the
# reset bypass and the clock gates' SCE pins are timed and repaired.
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 2.6 [get_ports {scan_en test_mode}]

# reset
# rst_n is asynchronous. It is released through the two-flop reset
# synchronizer (in test mode the tester holds it while the clock runs), so we
# bound its delay to the registers instead of timing it against core_clk.
# The block gives its rst_n 8.0 ns, of which the top takes 2.5 ns up to this
# pin, because in test mode the path runs through both levels' bypasses.
set_max_delay 5.5 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer, not the pin, gives removal margin, so hold is cut.
set_false_path -hold -from [get_ports rst_n]
