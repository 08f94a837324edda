source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE)

# repeaters that repair put over a macro must reach the nearest free row
set die [[ord::get_db_block] getDieArea]
set reach [list [expr { int([um [$die dx]]) }] [expr { int([um [$die dy]]) }]]

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $reach
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
check_grid placed
save_stage detail_place
report_stage_time
