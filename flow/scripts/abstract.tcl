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
set corners { slow typ fast }
foreach corner $corners {
  set ::env(ABSTRACT_CORNER) $corner
  exec openroad -exit -no_init $flow_dir/scripts/abstract_lib.tcl >@ stdout 2>@ stderr
}

# A routed partition's views are calibrated against its netlist with the
# SPEF that sign-off reads. Views of a placed one stay as written, with the
# same delays in both libraries.
source $flow_dir/scripts/calibrate.tcl
if { $::env(PREVIOUS_STAGE) eq "final" } {
  set folder $level_dir/calibration
  file delete -force $folder
  file mkdir $folder
  file link -symbolic $folder/$level.v $level_dir/final.v
  array set spef_factor { slow 1.12 typ 1.0 fast 0.88 }
  foreach corner $corners {
    exec python3 $flow_dir/scripts/scale_spef.py $level_dir/final.spef $folder/${level}_$corner.spef $spef_factor($corner)
    file copy $abstract_dir/${level}_$corner.lib $folder/${level}_$corner.lib
  }
  exec env VIEWS_MODE=func VIEWS_DIR=$folder openroad -exit -no_init -threads 1 $flow_dir/scripts/views.tcl >@ stdout 2>@ stderr
  calibrate_views $level $folder $level_dir/calibration_runs
  foreach corner $corners {
    file copy -force $folder/${level}_$corner.lib $folder/${level}_${corner}_min.lib $abstract_dir
    file delete $folder/${level}_$corner.spef
  }
} else {
  write_min_views $level $abstract_dir
}
puts "abstract: $abstract_dir/$level.lef"
report_stage_time
