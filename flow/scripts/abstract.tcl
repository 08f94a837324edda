source $::env(FLOW_DIR)/scripts/common.tcl
load_stage detail_place

set abstract_dir $level_dir/abstract
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef

# The model would count the SDC's input driver into every arc, clock included,
# and the top brings its own drivers.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow -cell_name $level $abstract_dir/${level}_slow.lib
puts "abstract: $abstract_dir/$level.lef, $abstract_dir/${level}_slow.lib"
report_stage_time
