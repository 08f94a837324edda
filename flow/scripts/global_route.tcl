source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE) { slow fast } 1
set_dont_use [get_lib_cells { */sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 }]

# layer adjustments from the plan
foreach { layer adjustment } $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

if { [info exists level_route_preparation] } {
  source $flow_dir/$level/$level_route_preparation
}

proc route_or_stop { args } {
  global level_dir
  if { [catch { global_route -congestion_report_file $level_dir/congestion.rpt {*}$args } message] } {
    write_db $level_dir/global_route_failed.odb
    fail "global route: $message (database in $level_dir/global_route_failed.odb)"
  }
}
route_or_stop -congestion_iterations 60 -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Slew and capacitance on the routed wires, then timing. The margins cover
# the detailed route's longer wires, which put 14 of the top's pins over the
# 300 fF limit in run T2.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $level_dir/congestion_design.rpt

# The repairs run inside an incremental route, as in runs R9 and T9. It was
# meant to stop a crash of the router on removing rebuffer chains at the top
# (run T8) and did not. The top's route preparation avoids that removal.
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
legalize
global_route -end_incremental -congestion_report_file $level_dir/congestion_timing.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

check_supplies
save_stage global_route
report_stage_time
