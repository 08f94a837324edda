source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE)

set_dont_use [get_lib_cells { */sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 }]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# a buffer at every port, then slew, capacitance and the Liberty fanout limit
# of 8, which builds the trees of the reset, the scan controls and the log's
# record enables
buffer_ports -inputs -outputs
source $flow_dir/scripts/feedthrough.tcl
repair_design
report_worst_slack -max -digits 3

repair_setup 0.0
global_connect
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

check_supplies
save_stage repair
report_stage_time
