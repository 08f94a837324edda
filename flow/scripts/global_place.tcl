source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE)

# wirelength only: the timing-driven mode fails on IHP with scan flops
global_placement -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 3

check_macros
check_supplies
check_grid floorplan
check_unconstrained
save_stage global_place
report_stage_time
