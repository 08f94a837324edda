source $::env(FLOW_DIR)/scripts/common.tcl

# The model would count the SDC's input driver into every arc, the clock's
# too, and the top brings its own drivers, so the SDC is read without it.
read_db $level_dir/$::env(PREVIOUS_STAGE).odb
read_views
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
read_constraints $::env(SDC_PATH)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
wire_models
set_routing_layers -signal $signal_layers

set abstract_dir $level_dir/abstract
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
exec openroad -python -exit $flow_dir/scripts/pin_views.py antenna $level_dir/$::env(PREVIOUS_STAGE).odb \
  $abstract_dir/$level.lef >@ stdout 2>@ stderr

# one session for each corner's timing view
foreach corner { slow typ fast } {
  set ::env(ABSTRACT_CORNER) $corner
  exec openroad -exit -no_init $flow_dir/scripts/abstract_lib.tcl >@ stdout 2>@ stderr
}
puts "abstract: $abstract_dir/$level.lef"
report_stage_time
