source $::env(FLOW_DIR)/scripts/common.tcl
load_stage pdn

set_dont_use [get_lib_cells { */sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 }]

# wirelength only: the timing-driven mode fails on IHP with scan flops
global_placement -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
global_connect
report_worst_slack -max -digits 3

check_macros
check_supplies
check_grid floorplan
check_unconstrained
save_stage global_place
report_stage_time
