source $::env(FLOW_DIR)/scripts/common.tcl

read_db $level_dir/synth.odb
read_views
read_constraints $::env(SDC_PATH)
wire_models

# synthesis result without the ABC buffers
remove_buffers
set synth_cells [llength [[ord::get_db_block] getInsts]]
set synth_area [cell_area]
puts [format "synthesized %s: %d instances, %.0f um2 of standard cells, %d flops, %d clock gates, %d ties, %d macros" \
  $level $synth_cells $synth_area [count_masters sg13g2_df*] [count_masters sg13g2_*lgcp*] \
  [count_masters sg13g2_tie*] [llength [instances_of $sram]]]

# one tie cell per tied pin
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# scan flops replace plain ones here, because scan_replace crashes once the grid is built
if { [count_masters sg13g2_df*] > 0 } {
  set_dft_config -max_chains 4 -clock_mixing no_mix
  scan_replace
}
set scan_area [cell_area]
puts [format "after scan replacement: %.0f um2 of standard cells, %d scan flops" \
  $scan_area [count_masters sg13g2_sdf*]]

source $flow_dir/$level/floorplan.tcl

make_kit_tracks
set_routing_layers -signal $signal_layers
check_macros
save_stage floorplan
report_stage_time
