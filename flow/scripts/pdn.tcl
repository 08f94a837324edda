source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE)

source $flow_dir/$level/pdn.tcl
pdngen

check_supplies
check_grid floorplan
save_stage pdn
report_stage_time
