source $::env(FLOW_DIR)/scripts/common.tcl
load_stage global_place

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
check_grid placed
save_stage detail_place
report_stage_time
